// Read response buffer

module mrg_top_response_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_issue,
  input  logic        local_read_valid,
  input  logic [15:0] local_read_data,
  input  logic        response_valid,
  input  logic [45:0] response_data,
  output logic        reserved,
  output logic        cfg_out_valid,
  output logic [63:0] cfg_out_data,
  input  logic        cfg_out_ready
);

  logic        valid;
  logic        pop;
  logic        load;
  logic        data_clock;
  logic [45:0] data;

  assign pop  = cfg_out_valid && cfg_out_ready;
  assign load = local_read_valid || response_valid;

  // Reserve the entry from issue to hand-over
  // Only one read is in flight, so a top register read may load the entry at
  // once without passing a partition response still on its way back.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 1'b0;
    end else if (read_issue) begin
      reserved <= 1'b1;
    end else if (pop) begin
      reserved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (pop) begin
      valid <= 1'b0;
    end
  end

  // Offer no response while the top is in reset
  // The registered valid falls only at the edge after the reset asserts, so it is gated with the
  // reset itself.
  assign cfg_out_valid = valid && !reset;

  // Load the response
  clock_gate u_data_gate (
    .clock       (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (local_read_valid) begin
      data <= {30'd0, local_read_data};
    end else begin
      data <= response_data;
    end
  end

  // Place the populated fields
  assign cfg_out_data = {2'd0, data[45:16], 16'd0, data[15:0]};

endmodule
