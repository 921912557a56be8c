// Aligned bus spine register

module mrg_top_spine (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [11:0]       aligned_valid,
  input  logic [11:0][44:0] aligned_payload,
  output logic [11:0]       bus_valid,
  output logic [11:0]       bus_hit,
  output logic [71:0]       bus_tag,
  output logic [95:0]       bus_ptr,
  output logic [359:0]      bus_data
);

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= aligned_valid;
    end
  end

  // Register each cluster's payload behind its valid
  for (genvar c = 0; c < 12; c++) begin : g_cluster
    logic        payload_clock;
    logic [44:0] payload;

    clock_gate u_payload_gate (
      .clock       (clk),
      .enable      (aligned_valid[c] | reset),
      .test_enable (scan_en),
      .gated_clock (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload <= aligned_payload[c];
    end

    assign bus_hit[c]           = payload[44];
    assign bus_tag[6*c +: 6]    = payload[43:38];
    assign bus_ptr[8*c +: 8]    = payload[37:30];
    assign bus_data[30*c +: 30] = payload[29:0];
  end

endmodule
