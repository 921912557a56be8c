// Match-result gather partition

module mrg_partition #(
  parameter int LANE_SPAN = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [11:0]  bus_valid,
  input  logic [11:0]  bus_hit,
  input  logic [71:0]  bus_tag,
  input  logic [95:0]  bus_ptr,
  input  logic [359:0] bus_data,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [10:0]  cfg_req_addr,
  input  logic [63:0]  cfg_req_data,
  input  logic         traffic_enable,
  output logic         cfg_rsp_valid,
  output logic [63:0]  cfg_rsp_data,
  output logic [767:0] insn_word
);

  logic                reset;
  logic [11:0]         cluster_valid;
  logic [11:0][44:0]   cluster_payload;
  logic [15:0][3:0]    lane_select;
  logic [15:0][7:0]    lane_default_pointer;
  logic [15:0][29:0]   lane_default_data;
  logic [3:0][3:0]     slot_reference;
  logic [15:0]         lane_error;
  logic [15:0]         counter_clear;
  logic [15:0][15:0]   error_count;
  logic                lookup_owner;
  logic [3:0]          template_write;
  logic [7:0]          template_entry;
  logic [63:0]         template_data;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Register the reset from the top
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register cluster valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_valid <= '0;
    end else begin
      cluster_valid <= bus_valid;
    end
  end

  // Register cluster payload behind its valid
  for (genvar c = 0; c < 12; c++) begin : g_cluster
    logic        payload_clock;
    logic [44:0] payload;

    clock_gate u_payload_gate (
      .clock       (clk),
      .enable      (bus_valid[c] | reset),
      .test_enable (scan_en),
      .gated_clock (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload <= {bus_hit[c], bus_tag[6*c +: 6], bus_ptr[8*c +: 8], bus_data[30*c +: 30]};
    end

    assign cluster_payload[c] = payload;
  end

  // Configuration registers
  mrg_partition_config u_config (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_addr         (cfg_req_addr),
    .cfg_req_data         (cfg_req_data),
    .traffic_enable       (traffic_enable),
    .error_count          (error_count),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .lane_select          (lane_select),
    .lane_default_pointer (lane_default_pointer),
    .lane_default_data    (lane_default_data),
    .slot_reference       (slot_reference),
    .counter_clear        (counter_clear),
    .lookup_owner         (lookup_owner),
    .template_write       (template_write),
    .template_entry       (template_entry),
    .template_data        (template_data)
  );

  // Slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    mrg_partition_slot #(
      .SLOT      (s),
      .LANE_SPAN (LANE_SPAN)
    ) u_slot (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .cluster_valid        (cluster_valid),
      .cluster_payload      (cluster_payload),
      .lane_select          (lane_select[4*s +: 4]),
      .lane_default_pointer (lane_default_pointer[4*s +: 4]),
      .lane_default_data    (lane_default_data[4*s +: 4]),
      .reference            (slot_reference[s]),
      .lookup_owner         (lookup_owner),
      .template_write       (template_write[s]),
      .template_entry       (template_entry),
      .template_data        (template_data),
      .lane_error           (lane_error[4*s +: 4]),
      .word                 (insn_word[192*s +: 192])
    );
  end

  // Tag error counters
  for (genvar i = 0; i < 16; i++) begin : g_lane
    mrg_partition_error_counter u_counter (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (lane_error[i]),
      .clear     (counter_clear[i]),
      .count     (error_count[i])
    );
  end

endmodule
