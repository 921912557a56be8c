// Partition slot

module mrg_partition_slot #(
  parameter int SLOT      = 0,
  parameter int LANE_SPAN = 12
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [11:0]       cluster_valid,
  input  logic [11:0][44:0] cluster_payload,
  input  logic [3:0][3:0]   lane_select,
  input  logic [3:0][7:0]   lane_default_pointer,
  input  logic [3:0][29:0]  lane_default_data,
  input  logic [3:0]        reference,
  input  logic              lookup_owner,
  input  logic              template_write,
  input  logic [7:0]        template_entry,
  input  logic [63:0]       template_data,
  output logic [3:0]        lane_error,
  output logic [191:0]      word
);

  logic [3:0]        select_valid;
  logic [3:0][44:0]  select_payload;
  logic [3:0]        select_hit;
  logic [3:0][5:0]   select_tag;
  logic [3:0]        select_error;
  logic [15:0]       reference_window_valid;
  logic [15:0][5:0]  reference_window_tag;
  logic              reference_valid;
  logic [5:0]        reference_tag;

  logic [3:0]        lane_valid;
  logic [3:0]        lane_hit;
  logic [3:0][7:0]   lane_pointer;
  logic [3:0][29:0]  lane_data;

  logic              any_valid;
  logic [1:0]        winner;
  logic [7:0]        pointer;
  logic [3:0][29:0]  field;

  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [63:0]       sram_read_data;

  logic              carry_clock;
  logic              carry_valid;
  logic [3:0][29:0]  carry_field;
  logic [3:0]        carry_hit;
  logic [1:0]        carry_winner;
  logic              carry_error;

  logic              word_clock;
  logic              word_valid;
  logic [63:0]       word_template;
  logic [119:0]      word_field;
  logic [3:0]        word_hit;
  logic [1:0]        word_winner;
  logic              word_error;

  // Select a cluster for each lane
  for (genvar j = 0; j < 4; j++) begin : g_select
    mrg_partition_lane_select #(
      .LANE      (4 * SLOT + j),
      .LANE_SPAN (LANE_SPAN)
    ) u_lane_select (
      .select          (lane_select[j]),
      .cluster_valid   (cluster_valid),
      .cluster_payload (cluster_payload),
      .lane_valid      (select_valid[j]),
      .lane_payload    (select_payload[j])
    );

    assign select_hit[j] = select_payload[j][44];
    assign select_tag[j] = select_payload[j][43:38];
  end

  // Select the reference cluster from the whole bus
  for (genvar c = 0; c < 16; c++) begin : g_reference
    if (c < 12) begin : g_cluster
      assign reference_window_valid[c] = cluster_valid[c];
      assign reference_window_tag[c]   = cluster_payload[c][43:38];
    end else begin : g_none
      assign reference_window_valid[c] = 1'b0;
      assign reference_window_tag[c]   = '0;
    end
  end

  assign reference_valid = reference_window_valid[reference];
  assign reference_tag   = reference_window_tag[reference];

  // Compare tags across the slot
  mrg_partition_tag_check u_tag_check (
    .lane_valid      (select_valid),
    .lane_tag        (select_tag),
    .reference_valid (reference_valid),
    .reference_tag   (reference_tag),
    .lane_error      (select_error)
  );

  // Register lane status
  // A slot whose reference cluster is missing sends no word, so its lanes reach the merge as not valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_error <= '0;
      lane_hit   <= '0;
    end else begin
      lane_valid <= select_valid & {4{reference_valid}};
      lane_error <= select_error;
      lane_hit   <= select_valid & select_hit & ~select_error;
    end
  end

  // Register lane payload behind its valid
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic        lane_clock;
    logic [7:0]  pointer_q;
    logic [29:0] data_q;

    clock_gate u_lane_gate (
      .clock       (clk),
      .enable      (select_valid[j] | reset),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      pointer_q <= select_payload[j][37:30];
      data_q    <= select_payload[j][29:0];
    end

    assign lane_pointer[j] = pointer_q;
    assign lane_data[j]    = data_q;
  end

  // Merge the lanes
  mrg_partition_slot_merge u_merge (
    .lane_valid      (lane_valid),
    .lane_hit        (lane_hit),
    .lane_pointer    (lane_pointer),
    .lane_data       (lane_data),
    .default_pointer (lane_default_pointer),
    .default_data    (lane_default_data),
    .any_valid       (any_valid),
    .winner          (winner),
    .pointer         (pointer),
    .field           (field)
  );

  // Share the template port with configuration
  assign sram_enable  = lookup_owner ? any_valid : template_write;
  assign sram_write   = lookup_owner ? 1'b0 : template_write;
  assign sram_address = lookup_owner ? pointer : template_entry;

  sram_1p_256x64 u_template (
    .clock        (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (template_data),
    .read_data    (sram_read_data)
  );

  // Carry lane fields beside the template read
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= any_valid;
    end
  end

  clock_gate u_carry_gate (
    .clock       (clk),
    .enable      (any_valid | reset),
    .test_enable (scan_en),
    .gated_clock (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_field  <= field;
    carry_hit    <= lane_hit;
    carry_winner <= winner;
    carry_error  <= |lane_error;
  end

  // Register the instruction word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= carry_valid;
    end
  end

  clock_gate u_word_gate (
    .clock       (clk),
    .enable      (carry_valid | reset),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_template <= sram_read_data;
    word_field    <= carry_field;
    word_hit      <= carry_hit;
    word_winner   <= carry_winner;
    word_error    <= carry_error;
  end

  assign word = {word_error, word_winner, word_hit, word_valid, word_field, word_template};

endmodule
