// Configuration bus register at the partition row

module mrg_top_config_branch (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request_valid,
  input  logic [1:0]       request_partition,
  input  logic             request_write,
  input  logic [10:0]      request_address,
  input  logic [63:0]      request_data,
  input  logic             traffic_enable,
  output logic [3:0]       cfg_req_valid,
  output logic             cfg_req_write,
  output logic [10:0]      cfg_req_addr,
  output logic [63:0]      cfg_req_data,
  output logic [3:0]       partition_traffic_enable,
  input  logic [3:0]       cfg_rsp_valid,
  input  logic [3:0][63:0] cfg_rsp_data,
  output logic             response_valid,
  output logic [45:0]      response_data
);

  logic        request_clock;
  logic        response_any;
  logic        response_clock;
  logic [45:0] response_merged;

  // Register each partition's valid and traffic enable
  for (genvar p = 0; p < 4; p++) begin : g_partition
    always_ff @(posedge clk) begin
      if (reset) begin
        cfg_req_valid[p]            <= 1'b0;
        partition_traffic_enable[p] <= 1'b0;
      end else begin
        cfg_req_valid[p]            <= request_valid && request_partition == 2'(p);
        partition_traffic_enable[p] <= traffic_enable;
      end
    end
  end

  // Register the shared request behind its valid
  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (request_valid | reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cfg_req_write <= request_write;
    cfg_req_addr  <= request_address;
    cfg_req_data  <= request_data;
  end

  // Merge the responses
  // Only one read is in flight, so at most one partition answers in a cycle.
  // Every bit outside 61:32 and 15:0 of a partition register reads as 0, so
  // only those bits are carried back.
  always_comb begin
    response_merged = '0;
    for (int p = 0; p < 4; p++) begin
      if (cfg_rsp_valid[p]) begin
        response_merged = response_merged | {cfg_rsp_data[p][61:32], cfg_rsp_data[p][15:0]};
      end
    end
  end

  assign response_any = |cfg_rsp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_any;
    end
  end

  clock_gate u_response_gate (
    .clock       (clk),
    .enable      (response_any | reset),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= response_merged;
  end

endmodule
