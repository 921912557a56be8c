// Partition configuration registers

module mrg_partition_config (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              cfg_req_valid,
  input  logic              cfg_req_write,
  input  logic [10:0]       cfg_req_addr,
  input  logic [63:0]       cfg_req_data,
  input  logic              traffic_enable,
  input  logic [15:0][15:0] error_count,
  output logic              cfg_rsp_valid,
  output logic [63:0]       cfg_rsp_data,
  output logic [15:0][3:0]  lane_select,
  output logic [15:0][7:0]  lane_default_pointer,
  output logic [15:0][29:0] lane_default_data,
  output logic [3:0][3:0]   slot_reference,
  output logic [15:0]       counter_clear,
  output logic              lookup_owner,
  output logic [3:0]        template_write,
  output logic [7:0]        template_entry,
  output logic [63:0]       template_data
);

  logic        request_valid;
  logic        request_clock;
  logic        request_write;
  logic [10:0] request_address;
  logic [63:0] request_data;
  logic        traffic_enabled;

  logic        register_space;
  logic        register_write;
  logic        register_read;
  logic        lane_write;
  logic        slot_write;
  logic        errors_write;
  logic        template_request;

  logic        pending_valid;
  logic        pending_clock;
  logic [3:0]  pending_lane;
  logic [7:0]  pending_pointer;
  logic [29:0] pending_data;

  logic        read_valid;
  logic        read_lane;
  logic        read_slot;
  logic        read_errors;
  logic [3:0]  read_index;
  logic [15:0] read_low;
  logic [29:0] read_high;
  logic        response_clock;
  logic [15:0] response_low;
  logic [29:0] response_high;

  // Capture the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid   <= 1'b0;
      traffic_enabled <= 1'b0;
    end else begin
      request_valid   <= cfg_req_valid;
      traffic_enabled <= traffic_enable;
    end
  end

  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (cfg_req_valid | reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write   <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data    <= cfg_req_data;
  end

  // Hand the template port over one edge after traffic_enable is captured,
  // because the last lookup before a stop reads its template in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_owner <= 1'b0;
    end else begin
      lookup_owner <= traffic_enabled;
    end
  end

  // Decode the address
  assign register_space   = !request_address[10] && request_address[9:6] == 4'd0;
  assign register_write   = request_valid && request_write && register_space;
  assign register_read    = request_valid && !request_write && register_space;
  assign lane_write       = register_write && request_address[5:4] == 2'd0;
  assign slot_write       = register_write && request_address[5:2] == 4'b0100;
  assign errors_write     = register_write && request_address[5:4] == 2'd2;
  assign template_request = request_valid && request_write && request_address[10] && !traffic_enabled;

  // Drive the template ports
  for (genvar s = 0; s < 4; s++) begin : g_template
    assign template_write[s] = template_request && request_address[9:8] == 2'(s);
  end

  assign template_entry = request_address[7:0];
  assign template_data  = request_data;

  // Write the default fields one edge after the select, so that a lookup in
  // flight merges with the defaults that belong to its own select.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= lane_write;
    end
  end

  clock_gate u_pending_gate (
    .clock       (clk),
    .enable      (lane_write | reset),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_lane    <= request_address[3:0];
    pending_pointer <= request_data[15:8];
    pending_data    <= request_data[61:32];
  end

  // Write lane registers
  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic        select_clock;
    logic        default_clock;
    logic [3:0]  select_q;
    logic [7:0]  pointer_q;
    logic [29:0] data_q;

    clock_gate u_select_gate (
      .clock       (clk),
      .enable      ((lane_write && request_address[3:0] == 4'(i)) | reset),
      .test_enable (scan_en),
      .gated_clock (select_clock)
    );

    always_ff @(posedge select_clock) begin
      if (reset) begin
        select_q <= '0;
      end else begin
        select_q <= request_data[3:0];
      end
    end

    assign lane_select[i] = select_q;

    clock_gate u_default_gate (
      .clock       (clk),
      .enable      ((pending_valid && pending_lane == 4'(i)) | reset),
      .test_enable (scan_en),
      .gated_clock (default_clock)
    );

    always_ff @(posedge default_clock) begin
      if (reset) begin
        pointer_q <= '0;
        data_q    <= '0;
      end else begin
        pointer_q <= pending_pointer;
        data_q    <= pending_data;
      end
    end

    assign lane_default_pointer[i] = pointer_q;
    assign lane_default_data[i]    = data_q;

    assign counter_clear[i] = errors_write && request_address[3:0] == 4'(i);
  end

  // Write slot registers
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic       reference_clock;
    logic [3:0] reference_q;

    clock_gate u_reference_gate (
      .clock       (clk),
      .enable      ((slot_write && request_address[1:0] == 2'(s)) | reset),
      .test_enable (scan_en),
      .gated_clock (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
      if (reset) begin
        reference_q <= '0;
      end else begin
        reference_q <= request_data[3:0];
      end
    end

    assign slot_reference[s] = reference_q;
  end

  // Register the read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      read_lane   <= 1'b0;
      read_slot   <= 1'b0;
      read_errors <= 1'b0;
    end else begin
      read_valid  <= request_valid && !request_write;
      read_lane   <= register_read && request_address[5:4] == 2'd0;
      read_slot   <= register_read && request_address[5:2] == 4'b0100;
      read_errors <= register_read && request_address[5:4] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= request_address[3:0];
  end

  // Select the response
  always_comb begin
    read_low  = '0;
    read_high = '0;
    if (read_lane) begin
      read_low  = {lane_default_pointer[read_index], 4'h0, lane_select[read_index]};
      read_high = lane_default_data[read_index];
    end else if (read_slot) begin
      read_low = {12'h000, slot_reference[read_index[1:0]]};
    end else if (read_errors) begin
      read_low = error_count[read_index];
    end
  end

  // Register the response
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= read_valid;
    end
  end

  clock_gate u_response_gate (
    .clock       (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_low  <= read_low;
    response_high <= read_high;
  end

  assign cfg_rsp_data = {2'b00, response_high, 16'h0000, response_low};

endmodule
