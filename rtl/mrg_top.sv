// Match-result gather top level

module mrg_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [37:0]   scan_in,
  output logic [37:0]   scan_out,
  input  logic [11:0]   reply_valid,
  input  logic [11:0]   reply_hit,
  input  logic [71:0]   reply_tag,
  input  logic [95:0]   reply_ptr,
  input  logic [359:0]  reply_data,
  input  logic          cfg_in_valid,
  input  logic [63:0]   cfg_in_data,
  output logic          cfg_in_ready,
  output logic          cfg_out_valid,
  output logic [63:0]   cfg_out_data,
  input  logic          cfg_out_ready,
  output logic [3071:0] insn_word
);

  logic                reset_n;
  logic                reset;
  logic [3:0]          partition_reset_n;

  logic                traffic_enable;
  logic [11:0]         delay_write;
  logic [4:0]          delay_data;
  logic [11:0][4:0]    delay;
  logic [11:0]         aligned_valid;
  logic [11:0][44:0]   aligned_payload;

  logic [11:0]         bus_valid;
  logic [11:0]         bus_hit;
  logic [71:0]         bus_tag;
  logic [95:0]         bus_ptr;
  logic [359:0]        bus_data;

  logic                response_reserved;
  logic                read_issue;
  logic                local_read_valid;
  logic [15:0]         local_read_data;
  logic                decoder_request_valid;
  logic [1:0]          decoder_request_partition;
  logic                decoder_request_write;
  logic [10:0]         decoder_request_address;
  logic [63:0]         decoder_request_data;
  logic                midway_request_valid;
  logic [1:0]          midway_request_partition;
  logic                midway_request_write;
  logic [10:0]         midway_request_address;
  logic [63:0]         midway_request_data;
  logic                midway_traffic_enable;
  logic                midway_response_valid;
  logic [45:0]         midway_response_data;
  logic                branch_response_valid;
  logic [45:0]         branch_response_data;

  logic [3:0]          cfg_req_valid;
  logic                cfg_req_write;
  logic [10:0]         cfg_req_addr;
  logic [63:0]         cfg_req_data;
  logic [3:0]          partition_traffic_enable;
  logic [3:0]          cfg_rsp_valid;
  logic [3:0][63:0]    cfg_rsp_data;

  // Synchronize the reset
  reset_sync u_reset_sync (
    .clock       (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  assign reset = !reset_n;

  mrg_top_reset_tree u_reset_tree (
    .clk               (clk),
    .reset_n           (reset_n),
    .partition_reset_n (partition_reset_n)
  );

  // Top chains are stitched in layout
  assign scan_out[5:0] = '0;

  // Delay lines
  for (genvar c = 0; c < 12; c++) begin : g_cluster
    mrg_top_delay_line u_delay_line (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .reply_valid     (reply_valid[c]),
      .reply_payload   ({reply_hit[c], reply_tag[6*c +: 6], reply_ptr[8*c +: 8], reply_data[30*c +: 30]}),
      .traffic_enable  (traffic_enable),
      .delay_write     (delay_write[c]),
      .delay_data      (delay_data),
      .delay           (delay[c]),
      .aligned_valid   (aligned_valid[c]),
      .aligned_payload (aligned_payload[c])
    );
  end

  // Spine register at the middle of the row
  mrg_top_spine u_spine (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .aligned_valid   (aligned_valid),
    .aligned_payload (aligned_payload),
    .bus_valid       (bus_valid),
    .bus_hit         (bus_hit),
    .bus_tag         (bus_tag),
    .bus_ptr         (bus_ptr),
    .bus_data        (bus_data)
  );

  // Configuration decoder
  mrg_top_config_decoder u_config_decoder (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_ready      (cfg_in_ready),
    .delay             (delay),
    .delay_write       (delay_write),
    .delay_data        (delay_data),
    .traffic_enable    (traffic_enable),
    .response_reserved (response_reserved),
    .read_issue        (read_issue),
    .local_read_valid  (local_read_valid),
    .local_read_data   (local_read_data),
    .request_valid     (decoder_request_valid),
    .request_partition (decoder_request_partition),
    .request_write     (decoder_request_write),
    .request_address   (decoder_request_address),
    .request_data      (decoder_request_data)
  );

  mrg_top_response_buffer u_response_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .read_issue       (read_issue),
    .local_read_valid (local_read_valid),
    .local_read_data  (local_read_data),
    .response_valid   (midway_response_valid),
    .response_data    (midway_response_data),
    .reserved         (response_reserved),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_ready    (cfg_out_ready)
  );

  // Configuration bus hops
  mrg_top_config_hop u_config_midway (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .request_valid_in     (decoder_request_valid),
    .request_partition_in (decoder_request_partition),
    .request_write_in     (decoder_request_write),
    .request_address_in   (decoder_request_address),
    .request_data_in      (decoder_request_data),
    .traffic_enable_in    (traffic_enable),
    .response_valid_in    (branch_response_valid),
    .response_data_in     (branch_response_data),
    .request_valid        (midway_request_valid),
    .request_partition    (midway_request_partition),
    .request_write        (midway_request_write),
    .request_address      (midway_request_address),
    .request_data         (midway_request_data),
    .traffic_enable       (midway_traffic_enable),
    .response_valid       (midway_response_valid),
    .response_data        (midway_response_data)
  );

  mrg_top_config_branch u_config_branch (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .request_valid            (midway_request_valid),
    .request_partition        (midway_request_partition),
    .request_write            (midway_request_write),
    .request_address          (midway_request_address),
    .request_data             (midway_request_data),
    .traffic_enable           (midway_traffic_enable),
    .cfg_req_valid            (cfg_req_valid),
    .cfg_req_write            (cfg_req_write),
    .cfg_req_addr             (cfg_req_addr),
    .cfg_req_data             (cfg_req_data),
    .partition_traffic_enable (partition_traffic_enable),
    .cfg_rsp_valid            (cfg_rsp_valid),
    .cfg_rsp_data             (cfg_rsp_data),
    .response_valid           (branch_response_valid),
    .response_data            (branch_response_data)
  );

  // Partitions, west to east
  mrg_partition u_partition_0 (
    .clk            (clk),
    .rst_n          (partition_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:6]),
    .scan_out       (scan_out[13:6]),
    .bus_valid      (bus_valid),
    .bus_hit        (bus_hit),
    .bus_tag        (bus_tag),
    .bus_ptr        (bus_ptr),
    .bus_data       (bus_data),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .traffic_enable (partition_traffic_enable[0]),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_data   (cfg_rsp_data[0]),
    .insn_word      (insn_word[767:0])
  );

  mrg_partition u_partition_1 (
    .clk            (clk),
    .rst_n          (partition_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:14]),
    .scan_out       (scan_out[21:14]),
    .bus_valid      (bus_valid),
    .bus_hit        (bus_hit),
    .bus_tag        (bus_tag),
    .bus_ptr        (bus_ptr),
    .bus_data       (bus_data),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .traffic_enable (partition_traffic_enable[1]),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_data   (cfg_rsp_data[1]),
    .insn_word      (insn_word[1535:768])
  );

  mrg_partition u_partition_2 (
    .clk            (clk),
    .rst_n          (partition_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[29:22]),
    .scan_out       (scan_out[29:22]),
    .bus_valid      (bus_valid),
    .bus_hit        (bus_hit),
    .bus_tag        (bus_tag),
    .bus_ptr        (bus_ptr),
    .bus_data       (bus_data),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .traffic_enable (partition_traffic_enable[2]),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_data   (cfg_rsp_data[2]),
    .insn_word      (insn_word[2303:1536])
  );

  mrg_partition u_partition_3 (
    .clk            (clk),
    .rst_n          (partition_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[37:30]),
    .scan_out       (scan_out[37:30]),
    .bus_valid      (bus_valid),
    .bus_hit        (bus_hit),
    .bus_tag        (bus_tag),
    .bus_ptr        (bus_ptr),
    .bus_data       (bus_data),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .traffic_enable (partition_traffic_enable[3]),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_data   (cfg_rsp_data[3]),
    .insn_word      (insn_word[3071:2304])
  );

endmodule
