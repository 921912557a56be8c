// Configuration packet decoder

module mrg_top_config_decoder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             cfg_in_valid,
  input  logic [63:0]      cfg_in_data,
  output logic             cfg_in_ready,
  input  logic [11:0][4:0] delay,
  output logic [11:0]      delay_write,
  output logic [4:0]       delay_data,
  output logic             traffic_enable,
  input  logic             response_reserved,
  output logic             read_issue,
  output logic             local_read_valid,
  output logic [15:0]      local_read_data,
  output logic             request_valid,
  output logic [1:0]       request_partition,
  output logic             request_write,
  output logic [10:0]      request_address,
  output logic [63:0]      request_data
);

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_TEMPLATE = 2'd2;

  localparam logic [2:0] MODE_HEADER   = 3'd0;
  localparam logic [2:0] MODE_WRITE    = 3'd1;
  localparam logic [2:0] MODE_TEMPLATE = 3'd2;
  localparam logic [2:0] MODE_DISCARD  = 3'd3;
  localparam logic [2:0] MODE_READ     = 3'd4;

  localparam logic [2:0]  TARGET_TOP      = 3'd4;
  localparam logic [10:0] ADDRESS_CONTROL = 11'h010;
  localparam logic [10:0] ADDRESS_REFUSED = 11'h011;

  // The last lookup that passed the aligned register before a stop reads its
  // template four edges after CONTROL takes the stop.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic        running;
  logic        ready;
  logic        take;
  logic        input_valid;
  logic        input_clock;
  logic [63:0] input_word;
  logic        input_valid_next;
  logic [1:0]  next_op;
  logic        next_local;
  logic        next_enable;

  logic [2:0]  mode;
  logic [2:0]  mode_next;
  logic [2:0]  header_mode;
  logic [2:0]  target;
  logic [2:0]  target_next;
  logic [10:0] address;
  logic [10:0] address_next;
  logic [7:0]  remaining;

  logic        consume;
  logic        header;
  logic        data_word;
  logic        step;
  logic        hold_next;

  logic        local_write;
  logic        control_write;
  logic        traffic_next;
  logic        drain_clock;
  logic [2:0]  drain_count;
  logic [2:0]  drain_next;
  logic        refused_clock;
  logic        refused_count;
  logic        refused_clear;
  logic [15:0] refused;
  logic        fill_clock;
  logic        fill_write;
  logic [4:0]  fill_left;
  logic [4:0]  fill_count;
  logic [4:0]  fill_next;

  logic        partition_write;
  logic        template_write;
  logic        partition_read;
  logic        request_issue;
  logic        request_clock;

  // Tell whether a waiting word must stay in the input register
  // A write of 1 to CONTROL waits until every delay line has refilled.
  function automatic logic held(
    input logic [2:0]  word_mode,
    input logic [1:0]  word_op,
    input logic        word_local,
    input logic        word_enable,
    input logic [2:0]  word_target,
    input logic [10:0] word_address,
    input logic        traffic,
    input logic [2:0]  drain,
    input logic [4:0]  fill
  );
    logic template_header;
    logic enable_write;
    template_header = word_mode == MODE_HEADER && word_op == OP_TEMPLATE && !word_local;
    enable_write    = word_mode == MODE_WRITE && word_target == TARGET_TOP && word_address == ADDRESS_CONTROL && word_enable;
    held = word_mode == MODE_READ || (template_header && !traffic && drain != 3'd0) || (enable_write && fill != 5'd0);
  endfunction

  // Wait one edge for the partitions to leave reset
  // The partitions register the reset twice after the top releases it, so
  // cfg_in_ready rises one edge after the top's own registers are running.
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Capture the input word
  assign take = cfg_in_valid && cfg_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  clock_gate u_input_gate (
    .clock       (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= cfg_in_data;
  end

  // Decide what the waiting word does
  assign consume    = input_valid && !held(mode, input_word[63:62], input_word[60], input_word[0], target, address,
                                            traffic_enable, drain_count, fill_count);
  assign header     = consume && mode == MODE_HEADER;
  assign data_word  = consume && mode != MODE_HEADER;
  assign read_issue = mode == MODE_READ && !response_reserved;
  assign step       = data_word || read_issue;

  always_comb begin
    case (input_word[63:62])
      OP_WRITE: begin
        header_mode = MODE_WRITE;
      end
      OP_READ: begin
        header_mode = MODE_READ;
      end
      OP_TEMPLATE: begin
        if (!input_word[60] && !traffic_enable) begin
          header_mode = MODE_TEMPLATE;
        end else begin
          header_mode = MODE_DISCARD;
        end
      end
      default: begin
        header_mode = MODE_DISCARD;
      end
    endcase
  end

  // Step through the packet
  always_comb begin
    mode_next = mode;
    if (header) begin
      mode_next = header_mode;
    end else if (step && remaining == 8'd0) begin
      mode_next = MODE_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_HEADER;
    end else begin
      mode <= mode_next;
    end
  end

  always_comb begin
    target_next  = target;
    address_next = address;
    if (header) begin
      target_next  = input_word[60:58];
      address_next = input_word[42:32];
    end else if (step) begin
      address_next = address + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    target  <= target_next;
    address <= address_next;
    if (header) begin
      remaining <= input_word[7:0];
    end else if (step) begin
      remaining <= remaining - 8'd1;
    end
  end

  // Write the top registers
  assign local_write   = data_word && mode == MODE_WRITE && target == TARGET_TOP;
  assign control_write = local_write && address == ADDRESS_CONTROL;
  assign refused_clear = local_write && address == ADDRESS_REFUSED;
  assign delay_data    = input_word[4:0];

  for (genvar c = 0; c < 12; c++) begin : g_delay
    assign delay_write[c] = local_write && address == 11'(c);
  end

  assign traffic_next = control_write ? input_word[0] : traffic_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      traffic_enable <= 1'b0;
    end else begin
      traffic_enable <= traffic_next;
    end
  end

  // Count the drain after every CONTROL write
  always_comb begin
    if (control_write) begin
      drain_next = DRAIN_CYCLES;
    end else if (drain_count != 3'd0) begin
      drain_next = drain_count - 3'd1;
    end else begin
      drain_next = drain_count;
    end
  end

  clock_gate u_drain_gate (
    .clock       (clk),
    .enable      (control_write | (drain_count != 3'd0) | reset),
    .test_enable (scan_en),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (reset) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_next;
    end
  end

  // Count down the longest delay-line refill
  // The count is loaded with D - 1 at a DELAY write, so that CONTROL takes a 1 no earlier than the
  // edge w + D at which that line's fill mask ends.
  assign fill_write = |delay_write;
  assign fill_left  = fill_count - 5'(fill_count != 5'd0);

  always_comb begin
    if (fill_write && delay_data > fill_left) begin
      fill_next = delay_data;
    end else begin
      fill_next = fill_left;
    end
  end

  clock_gate u_fill_gate (
    .clock       (clk),
    .enable      (fill_write | (fill_count != 5'd0) | reset),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_next;
    end
  end

  // Count refused template writes
  assign refused_count = header && input_word[63:62] == OP_TEMPLATE && !input_word[60] && traffic_enable;

  clock_gate u_refused_gate (
    .clock       (clk),
    .enable      (refused_count | refused_clear | reset),
    .test_enable (scan_en),
    .gated_clock (refused_clock)
  );

  always_ff @(posedge refused_clock) begin
    if (reset || refused_clear) begin
      refused <= '0;
    end else begin
      refused <= refused + 16'(!(&refused));
    end
  end

  // Answer reads of the top and of reserved targets
  assign local_read_valid = read_issue && target[2];

  always_comb begin
    local_read_data = '0;
    if (target == TARGET_TOP) begin
      if (address < 11'd12) begin
        local_read_data[4:0] = delay[address[3:0]];
      end else if (address == ADDRESS_CONTROL) begin
        local_read_data[0] = traffic_enable;
      end else if (address == ADDRESS_REFUSED) begin
        local_read_data = refused;
      end
    end
  end

  // Issue partition requests
  // A register write with address bit 10 set has no register to reach, and is
  // not sent because the partition would take it as a template write.
  assign partition_write = data_word && mode == MODE_WRITE && !target[2] && !address[10];
  assign template_write  = data_word && mode == MODE_TEMPLATE;
  assign partition_read  = read_issue && !target[2];
  assign request_issue   = partition_write || template_write || partition_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_issue;
    end
  end

  clock_gate u_request_gate (
    .clock       (clk),
    .enable      (request_issue | reset),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_partition <= target[1:0];
    request_write     <= mode != MODE_READ;
    request_address   <= {address[10] || mode == MODE_TEMPLATE, address[9:0]};
    request_data      <= input_word;
  end

  // Predict a free input register for the next edge
  assign input_valid_next = take || (input_valid && !consume);
  assign next_op          = take ? cfg_in_data[63:62] : input_word[63:62];
  assign next_local       = take ? cfg_in_data[60] : input_word[60];
  assign next_enable      = take ? cfg_in_data[0] : input_word[0];
  assign hold_next        = input_valid_next && held(mode_next, next_op, next_local, next_enable, target_next, address_next,
                                                     traffic_next, drain_next, fill_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= running && !hold_next;
    end
  end

  // Refuse words while the top is in reset
  // The registered ready falls only at the edge after the reset asserts, so it is gated with the
  // reset itself, and no word is taken at an edge at which the decoder's registers are reset.
  assign cfg_in_ready = ready && !reset;

endmodule
