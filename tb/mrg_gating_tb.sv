// Clock gating checks
`timescale 1ps/1ps

// Gated clocks and load signals of one partition copy
`define PARTITION_SIGNALS(PART) \
  assign reset      = PART.reset; \
  assign lane_error = PART.lane_error; \
  assign gated[BASE + 12] = PART.u_config.request_clock; \
  assign gated[BASE + 13] = PART.u_config.pending_clock; \
  assign gated[BASE + 50] = PART.u_config.response_clock; \
  for (genvar c = 0; c < 12; c++) begin : g_cluster \
    assign gated[BASE + c] = PART.g_cluster[c].payload_clock; \
  end \
  for (genvar i = 0; i < 16; i++) begin : g_lane \
    assign gated[BASE + 14 + i] = PART.u_config.g_lane[i].select_clock; \
    assign gated[BASE + 30 + i] = PART.u_config.g_lane[i].default_clock; \
    assign gated[BASE + 51 + i] = PART.g_lane[i].u_counter.count_clock; \
    assign gated[BASE + 67 + i] = PART.g_slot[i / 4].u_slot.g_lane[i % 4].lane_clock; \
  end \
  for (genvar s = 0; s < 4; s++) begin : g_slot \
    assign gated[BASE + 46 + s]   = PART.u_config.g_slot[s].reference_clock; \
    assign gated[BASE + 83 + s]   = PART.g_slot[s].u_slot.carry_clock; \
    assign gated[BASE + 87 + s]   = PART.g_slot[s].u_slot.word_clock; \
    assign select_valid[4*s +: 4] = PART.g_slot[s].u_slot.select_valid; \
    assign any_valid[s]           = PART.g_slot[s].u_slot.any_valid; \
    assign carry_valid[s]         = PART.g_slot[s].u_slot.carry_valid; \
  end

module mrg_gating_tb;

  localparam int TOP_GATES       = 82;
  localparam int PARTITION_GATES = 91;
  localparam int GATES           = TOP_GATES + 4 * PARTITION_GATES;
  localparam int PRINT_LIMIT     = 20;

  mrg_tb bench ();

  // A group may load at an edge only when it has something to load or its level is in reset.
  // Ports give the load where the specification times it (replies, cfg_in, each partition's bus and
  // requests). The other groups and their load signals are named from the RTL.
  wire  [GATES-1:0] gated;
  logic [GATES-1:0] load;
  bit               armed;
  string            label [GATES];
  longint           idle_edges [GATES];
  longint           pulses [GATES];
  longint           stray [GATES];
  int               failures;

  // Delay lines and spine, one group of six a cluster
  wire [11:0]      port_valid;
  wire [11:0]      line_pass;
  wire [11:0][5:0] line_fill;

  for (genvar c = 0; c < 12; c++) begin : g_cluster
    localparam int BASE = 6 * c;

    assign gated[BASE]     = bench.dut.g_cluster[c].u_delay_line.port_clock;
    assign gated[BASE + 1] = bench.dut.g_cluster[c].u_delay_line.bypass_clock;
    assign gated[BASE + 2] = bench.dut.g_cluster[c].u_delay_line.delay_clock;
    assign gated[BASE + 3] = bench.dut.g_cluster[c].u_delay_line.fill_clock;
    assign gated[BASE + 4] = bench.dut.g_cluster[c].u_delay_line.aligned_clock;
    assign gated[BASE + 5] = bench.dut.u_spine.g_cluster[c].payload_clock;
    assign port_valid[c]   = bench.dut.g_cluster[c].u_delay_line.port_valid;
    assign line_pass[c]    = bench.dut.g_cluster[c].u_delay_line.pass;
    assign line_fill[c]    = bench.dut.g_cluster[c].u_delay_line.fill_count;

    initial begin
      label[BASE]     = $sformatf("top cluster %0d port payload", c);
      label[BASE + 1] = $sformatf("top cluster %0d bypass payload", c);
      label[BASE + 2] = $sformatf("top DELAY[%0d]", c);
      label[BASE + 3] = $sformatf("top cluster %0d refill count", c);
      label[BASE + 4] = $sformatf("top cluster %0d aligned payload", c);
      label[BASE + 5] = $sformatf("top cluster %0d spine payload", c);
    end
  end

  // Decoder, response register and request and response hops
  assign gated[72] = bench.dut.u_config_decoder.input_clock;
  assign gated[73] = bench.dut.u_config_decoder.drain_clock;
  assign gated[74] = bench.dut.u_config_decoder.fill_clock;
  assign gated[75] = bench.dut.u_config_decoder.refused_clock;
  assign gated[76] = bench.dut.u_config_decoder.request_clock;
  assign gated[77] = bench.dut.u_response_buffer.data_clock;
  assign gated[78] = bench.dut.u_config_midway.request_clock;
  assign gated[79] = bench.dut.u_config_midway.response_clock;
  assign gated[80] = bench.dut.u_config_branch.request_clock;
  assign gated[81] = bench.dut.u_config_branch.response_clock;

  initial begin
    label[72] = "top input word";
    label[73] = "top drain count";
    label[74] = "top refill count";
    label[75] = "top REFUSED";
    label[76] = "top decoder request";
    label[77] = "top response data";
    label[78] = "top midway request";
    label[79] = "top midway response";
    label[80] = "top row request";
    label[81] = "top row response";
  end

  // Load conditions of the top, from the values ahead of the edge
  always @(posedge bench.clk) begin
    logic reset;
    reset = bench.dut.reset;
    for (int c = 0; c < 12; c++) begin
      load[6 * c]     = reset || bench.reply_valid[c];
      load[6 * c + 1] = reset || port_valid[c];
      load[6 * c + 2] = reset || bench.dut.delay_write[c];
      load[6 * c + 3] = reset || bench.dut.delay_write[c] || line_fill[c] != 6'd0;
      load[6 * c + 4] = reset || line_pass[c];
      load[6 * c + 5] = reset || bench.dut.aligned_valid[c];
    end
    load[72] = reset || (bench.cfg_in_valid && bench.cfg_in_ready);
    load[73] = reset || bench.dut.u_config_decoder.control_write || bench.dut.u_config_decoder.drain_count != 3'd0;
    load[74] = reset || (|bench.dut.delay_write) || bench.dut.u_config_decoder.fill_count != 5'd0;
    load[75] = reset || bench.dut.u_config_decoder.refused_count || bench.dut.u_config_decoder.refused_clear;
    load[76] = reset || bench.dut.u_config_decoder.request_issue;
    load[77] = reset || bench.dut.local_read_valid || bench.dut.midway_response_valid;
    load[78] = reset || bench.dut.decoder_request_valid;
    load[79] = reset || bench.dut.branch_response_valid;
    load[80] = reset || bench.dut.midway_request_valid;
    load[81] = reset || (|bench.dut.cfg_rsp_valid);
  end

  // Partitions
  for (genvar p = 0; p < 4; p++) begin : g_partition
    localparam int BASE = TOP_GATES + PARTITION_GATES * p;

    wire        reset;
    wire [15:0] lane_error;
    wire [15:0] select_valid;
    wire [3:0]  any_valid;
    wire [3:0]  carry_valid;

    // Requests captured one and two edges back
    logic        request_valid [2];
    logic        request_write [2];
    logic [10:0] request_address [2];

    if (p == 0) begin : g_0
      `PARTITION_SIGNALS(bench.dut.u_partition_0)
    end
    else if (p == 1) begin : g_1
      `PARTITION_SIGNALS(bench.dut.u_partition_1)
    end
    else if (p == 2) begin : g_2
      `PARTITION_SIGNALS(bench.dut.u_partition_2)
    end
    else begin : g_3
      `PARTITION_SIGNALS(bench.dut.u_partition_3)
    end

    initial begin
      for (int c = 0; c < 12; c++) label[BASE + c] = $sformatf("partition %0d cluster %0d payload", p, c);
      label[BASE + 12] = $sformatf("partition %0d request", p);
      label[BASE + 13] = $sformatf("partition %0d pending defaults", p);
      for (int i = 0; i < 16; i++) begin
        label[BASE + 14 + i] = $sformatf("partition %0d LANE[%0d] select", p, i);
        label[BASE + 30 + i] = $sformatf("partition %0d LANE[%0d] defaults", p, i);
        label[BASE + 51 + i] = $sformatf("partition %0d ERRORS[%0d]", p, i);
        label[BASE + 67 + i] = $sformatf("partition %0d lane %0d payload", p, i);
      end
      for (int s = 0; s < 4; s++) begin
        label[BASE + 46 + s] = $sformatf("partition %0d SLOT[%0d]", p, s);
        label[BASE + 83 + s] = $sformatf("partition %0d slot %0d carried fields", p, s);
        label[BASE + 87 + s] = $sformatf("partition %0d slot %0d word", p, s);
      end
      label[BASE + 50] = $sformatf("partition %0d response", p);
    end

    // Load conditions of the partition, from its ports where the write timing allows
    // A request captured at edge e writes the select, SLOT and ERRORS clear at e + 1, the default fields at
    // e + 2, and a read loads the response at e + 2.
    always @(posedge bench.clk) begin
      bit register_write;
      bit lane_write;
      bit lane_defaults;
      bit slot_write;
      bit errors_write;
      register_write = request_valid[0] && request_write[0] && request_address[0][10:6] == 5'd0;
      lane_write     = register_write && request_address[0][5:4] == 2'd0;
      slot_write     = register_write && request_address[0][5:2] == 4'b0100;
      errors_write   = register_write && request_address[0][5:4] == 2'd2;
      lane_defaults  = request_valid[1] && request_write[1] && request_address[1][10:4] == 7'd0;

      for (int c = 0; c < 12; c++) load[BASE + c] = reset || bench.dut.bus_valid[c];
      load[BASE + 12] = reset || bench.dut.cfg_req_valid[p];
      load[BASE + 13] = reset || lane_write;
      for (int i = 0; i < 16; i++) begin
        load[BASE + 14 + i] = reset || (lane_write && request_address[0][3:0] == 4'(i));
        load[BASE + 30 + i] = reset || (lane_defaults && request_address[1][3:0] == 4'(i));
        load[BASE + 51 + i] = reset || lane_error[i] || (errors_write && request_address[0][3:0] == 4'(i));
        load[BASE + 67 + i] = reset || select_valid[i];
      end
      for (int s = 0; s < 4; s++) begin
        load[BASE + 46 + s] = reset || (slot_write && request_address[0][1:0] == 2'(s));
        load[BASE + 83 + s] = reset || any_valid[s];
        load[BASE + 87 + s] = reset || carry_valid[s];
      end
      load[BASE + 50] = reset || (request_valid[1] && !request_write[1]);

      request_valid[1]   = request_valid[0];
      request_write[1]   = request_write[0];
      request_address[1] = request_address[0];
      request_valid[0]   = bench.dut.cfg_req_valid[p];
      request_write[0]   = bench.dut.cfg_req_write;
      request_address[0] = bench.dut.cfg_req_addr;
    end
  end

  // Check every gated clock in the high phase
  // Checks start once the partitions are in reset, because the gates' enables are unknown before.
  always @(posedge bench.clk) begin
    if (g_partition[0].reset === 1'b1) armed = 1;
    #(bench.high_ps / 2);
    if (armed) begin
      for (int g = 0; g < GATES; g++) begin
        if (gated[g] === 1'b1) pulses[g]++;
        if (load[g] !== 1'b0) continue;
        idle_edges[g]++;
        if (gated[g] !== 1'b0) begin
          failures++;
          stray[g]++;
          if (failures <= PRINT_LIMIT)
            $display("GATING MISMATCH cycle %0d: %s clocked with nothing to load (gated clock %b)", bench.cycle,
                     label[g], gated[g]);
        end
      end
    end
  end

  final begin
    int never_idle;
    int gates_stray;
    longint total_pulses;
    never_idle = 0;
    gates_stray = 0;
    total_pulses = 0;
    for (int g = 0; g < GATES; g++) begin
      total_pulses += pulses[g];
      if (stray[g] != 0) begin
        gates_stray++;
        $display("GATING MISMATCH %s clocked %0d times with nothing to load", label[g], stray[g]);
      end
      if (idle_edges[g] == 0) begin
        never_idle++;
        $display("GATING MISMATCH %s never idle, so its gate went unchecked", label[g]);
      end
    end
    $display("gating: %0d gated clocks, %0d pulses, %0d with nothing to load on %0d clocks, %0d clocks never idle",
             GATES, total_pulses, failures, gates_stray, never_idle);
    if (failures != 0 || never_idle != 0 || !armed) $display("GATING FAIL");
    else $display("GATING PASS");
  end

endmodule

`undef PARTITION_SIGNALS
