// Partition tag error counter

module mrg_partition_error_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic count_clock;
  logic saturated;

  clock_gate u_count_gate (
    .clock       (clk),
    .enable      (increment | clear | reset),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  assign saturated = &count;

  // Count with clear first and hold at the top
  always_ff @(posedge count_clock) begin
    if (reset || clear) begin
      count <= '0;
    end else begin
      count <= count + 16'(!saturated);
    end
  end

endmodule
