// Configuration bus midway register

module mrg_top_config_hop (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request_valid_in,
  input  logic [1:0]  request_partition_in,
  input  logic        request_write_in,
  input  logic [10:0] request_address_in,
  input  logic [63:0] request_data_in,
  input  logic        traffic_enable_in,
  input  logic        response_valid_in,
  input  logic [45:0] response_data_in,
  output logic        request_valid,
  output logic [1:0]  request_partition,
  output logic        request_write,
  output logic [10:0] request_address,
  output logic [63:0] request_data,
  output logic        traffic_enable,
  output logic        response_valid,
  output logic [45:0] response_data
);

  logic request_clock;
  logic response_clock;

  // Register valid bits and traffic enable
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      traffic_enable <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid  <= request_valid_in;
      traffic_enable <= traffic_enable_in;
      response_valid <= response_valid_in;
    end
  end

  // Register the request behind its valid
  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (request_valid_in | reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_partition <= request_partition_in;
    request_write     <= request_write_in;
    request_address   <= request_address_in;
    request_data      <= request_data_in;
  end

  // Register the response behind its valid
  clock_gate u_response_gate (
    .clock       (clk),
    .enable      (response_valid_in | reset),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= response_data_in;
  end

endmodule
