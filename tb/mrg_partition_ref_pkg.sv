// Reference model of one partition at its ports

`timescale 1ps/1ps

package mrg_partition_ref_pkg;
  import mrg_ref_pkg::*;

  localparam int LOCAL_SLOTS = 4;
  localparam int WORD_BITS = 192;
  localparam int TEMPLATE_SPACE = 'h400;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [10:0] address;
    logic [63:0] data;
  } request_t;

  class mrg_partition_ref;

    // Registers after the last modelled edge
    logic [3:0]   select [LANES];
    logic [7:0]   default_ptr [LANES];
    logic [29:0]  default_data [LANES];
    logic [3:0]   reference [LOCAL_SLOTS];
    logic [15:0]  errors [LANES];
    logic [63:0]  template_word [LOCAL_SLOTS][ENTRIES];
    bit           template_known [LOCAL_SLOTS][ENTRIES];

    // Reset register, traffic enable and the owner of the template port
    bit           released;
    bit           enable;
    bit           enable_before;
    bit           owner;

    // Pipeline
    reply_t       bus [CLUSTERS];
    lanes_t       lanes [LOCAL_SLOTS];
    logic [191:0] merged [LOCAL_SLOTS];
    bit           merged_known [LOCAL_SLOTS];
    logic [191:0] word [LOCAL_SLOTS];
    logic [191:0] word_mask [LOCAL_SLOTS];
    bit           word_valid [LOCAL_SLOTS];

    // Configuration path
    request_t     request;
    request_t     defaults_due;
    bit           read_due;
    logic [10:0]  read_address;
    bit           response_valid;
    logic [63:0]  response_data;

    // Bookkeeping
    longint       compare_from;
    longint       reset_edges;
    int           failures;
    int           printed;
    longint       words_checked;
    longint       templates_checked;
    longint       responses_checked;
    longint       tag_errors;
    longint       stale_lanes;
    longint       unreferenced;
    longint       templates_written;
    longint       templates_dropped;
    longint       saturated;

    function new();
      failures = 0;
      printed = 0;
      words_checked = 0;
      templates_checked = 0;
      responses_checked = 0;
      tag_errors = 0;
      stale_lanes = 0;
      unreferenced = 0;
      templates_written = 0;
      templates_dropped = 0;
      saturated = 0;
      reset_edges = 0;
      // The reset register inside the partition starts unknown in a netlist, so nothing is known until
      // it has taken a low rst_n and a reset edge has acted
      released = 1;
      compare_from = 64'sh3fff_ffff_ffff_ffff;
      foreach (template_word[s, e]) begin
        template_word[s][e] = '0;
        template_known[s][e] = 0;
      end
      foreach (word[s]) word[s] = '0;
      clear_state();
    endfunction

    function void fail(string text);
      failures++;
      if (printed < PRINT_LIMIT) $display("MISMATCH %s", text);
      printed++;
    endfunction

    // Directed checks print every failure
    function void flag(string text);
      failures++;
      $display("CHECK FAILED %s", text);
    endfunction

    // Return every register, valid bit and counter to its reset value
    function void clear_state();
      foreach (select[i]) begin
        select[i] = '0;
        default_ptr[i] = '0;
        default_data[i] = '0;
        errors[i] = '0;
      end
      foreach (reference[s]) reference[s] = '0;
      enable = 0;
      enable_before = 0;
      owner = 0;
      foreach (bus[c]) bus[c].valid = 1'b0;
      foreach (lanes[s]) begin
        lanes[s].send = 1'b0;
        lanes[s].valid = '0;
        lanes[s].hit = '0;
        lanes[s].error = '0;
        merged[s][184] = 1'b0;
        word_valid[s] = 0;
        word_mask[s] = '0;
      end
      request = '0;
      defaults_due = '0;
      read_due = 0;
      read_address = '0;
      response_valid = 0;
      response_data = '0;
    endfunction

    // Advance the model by the rising edge k
    function void step(longint k, bit rst_n, bit traffic_enable, logic [11:0] valid, logic [11:0] hit,
                        logic [71:0] tag, logic [95:0] ptr, logic [359:0] data, request_t incoming);
      lanes_t counted [LOCAL_SLOTS];
      bit cleared [LANES];

      // The reset register inside the partition delays rst_n by one edge
      if (!released) begin
        // A template write on a reset edge may or may not reach its SRAM
        if (request.valid && request.write && request.address[10])
          forget_template(int'(request.address[9:8]), int'(request.address[7:0]));
        if (compare_from > k) compare_from = k;
        reset_edges++;
        clear_state();
        released = rst_n;
        return;
      end

      update_words();
      counted = lanes;
      merge_lanes();
      select_lanes();
      foreach (bus[c]) begin
        bus[c].valid = valid[c];
        bus[c].hit = hit[c];
        bus[c].tag = tag[6 * c +: 6];
        bus[c].ptr = ptr[8 * c +: 8];
        bus[c].data = data[30 * c +: 30];
      end

      // Response from the registers after the previous edge
      response_valid = read_due;
      if (read_due) response_data = read_value(read_address);
      read_due = request.valid && !request.write;
      read_address = request.address;

      // Default fields of the write that acted at the previous edge
      if (defaults_due.valid && defaults_due.address < ADDR_LANE + LANES) begin
        default_ptr[defaults_due.address] = defaults_due.data[15:8];
        default_data[defaults_due.address] = defaults_due.data[61:32];
      end
      defaults_due = '0;

      foreach (cleared[i]) cleared[i] = 0;
      if (request.valid && request.write) begin
        int address;
        address = int'(request.address);
        if (request.address[10]) begin
          write_template(int'(request.address[9:8]), int'(request.address[7:0]), request.data);
        end
        else if (address < ADDR_LANE + LANES) begin
          select[address] = request.data[3:0];
          defaults_due = request;
        end
        else if (address >= ADDR_SLOT && address < ADDR_SLOT + LOCAL_SLOTS) begin
          reference[address - ADDR_SLOT] = request.data[3:0];
        end
        else if (address >= ADDR_ERRORS && address < ADDR_ERRORS + LANES) begin
          cleared[address - ADDR_ERRORS] = 1;
        end
      end

      // Count at the merge edge, and let a clear at the same edge win
      for (int i = 0; i < LANES; i++) begin
        if (cleared[i]) errors[i] = '0;
        else if (counted[i / 4].error[i % 4] && errors[i] != 16'hffff) errors[i] = errors[i] + 1;
        else if (counted[i / 4].error[i % 4]) saturated++;
      end

      owner = enable_before;
      enable_before = enable;
      enable = traffic_enable;
      request = incoming;
      released = rst_n;
    endfunction

    // Accept only when the captured enable was 0 at the request's edge and the one before, since the
    // interface does not say which of the two decides. The bench never changes the enable between them.
    function void write_template(int slot, int entry, logic [63:0] value);
      if (!enable && !enable_before) begin
        template_word[slot][entry] = value;
        template_known[slot][entry] = 1;
        templates_written++;
      end
      else if (enable && enable_before) begin
        templates_dropped++;
      end
      else begin
        forget_template(slot, entry);
      end
    endfunction

    function void forget_template(int slot, int entry);
      template_known[slot][entry] = 0;
    endfunction

    function logic [63:0] read_value(logic [10:0] address);
      int index;
      logic [63:0] value;
      index = int'(address);
      value = '0;
      if (address[10]) return value;
      if (index < ADDR_LANE + LANES)
        value = lane_word(int'(select[index]), int'(default_ptr[index]), default_data[index]);
      else if (index >= ADDR_SLOT && index < ADDR_SLOT + LOCAL_SLOTS)
        value[3:0] = reference[index - ADDR_SLOT];
      else if (index >= ADDR_ERRORS && index < ADDR_ERRORS + LANES)
        value[15:0] = errors[index - ADDR_ERRORS];
      return value;
    endfunction

    // Word register, bus edge + 3
    function void update_words();
      foreach (word[s]) begin
        word_valid[s] = merged[s][184];
        if (merged[s][184]) begin
          word[s] = merged[s];
          word_mask[s] = '1;
          if (!merged_known[s]) word_mask[s][63:0] = '0;
        end
      end
    endfunction

    // Merge, default substitution and template read, bus edge + 2
    function void merge_lanes();
      foreach (lanes[s]) begin
        lanes_t slot_lanes;
        int base;
        int winner;
        logic [7:0] pointer;
        logic [191:0] result;
        slot_lanes = lanes[s];
        base = 4 * s;
        result = merged[s];
        result[184] = 1'b0;
        if (slot_lanes.send) begin
          winner = 0;
          if (slot_lanes.hit != 0) begin
            while (!slot_lanes.hit[winner]) winner++;
            pointer = slot_lanes.ptr[winner];
          end
          else begin
            while (!slot_lanes.valid[winner]) winner++;
            pointer = default_ptr[base + winner];
          end
          for (int j = 0; j < 4; j++)
            result[64 + 30 * j +: 30] = slot_lanes.hit[j] ? slot_lanes.data[j] : default_data[base + j];
          result[63:0] = template_word[s][pointer];
          // Lookups own the template port only while the enable of two edges back was 1
          merged_known[s] = template_known[s][pointer] && owner;
          result[184] = 1'b1;
          result[188:185] = slot_lanes.hit;
          result[190:189] = winner[1:0];
          result[191] = |slot_lanes.error;
        end
        merged[s] = result;
      end
    endfunction

    // Lane select, reference select and tag compare, bus edge + 1
    function void select_lanes();
      foreach (lanes[s]) begin
        lanes_t slot_lanes;
        logic [5:0] tags [4];
        int ref_cluster;
        bit ref_valid;
        logic [5:0] slot_tag;
        slot_lanes = '0;
        for (int j = 0; j < 4; j++) begin
          int lane;
          lane = 4 * s + j;
          tags[j] = '0;
          if (select[lane] < LANE_SPAN) begin
            reply_t reply;
            reply = bus[(lane + int'(select[lane])) % CLUSTERS];
            slot_lanes.valid[j] = reply.valid;
            slot_lanes.hit[j] = reply.valid & reply.hit;
            slot_lanes.ptr[j] = reply.ptr;
            slot_lanes.data[j] = reply.data;
            tags[j] = reply.tag;
          end
        end

        // Take the slot's tag from the reference cluster, selected by a lane or not
        ref_cluster = int'(reference[s]);
        ref_valid = ref_cluster < CLUSTERS && bus[ref_cluster].valid;
        slot_tag = ref_valid ? bus[ref_cluster].tag : '0;
        if (!ref_valid && slot_lanes.valid != 0) unreferenced++;
        slot_lanes.send = ref_valid && slot_lanes.valid != 0;

        // Without the reference cluster the slot has no tag, so every valid lane is in error
        for (int j = 0; j < 4; j++) begin
          slot_lanes.error[j] = slot_lanes.valid[j] && (!ref_valid || tags[j] != slot_tag);
          if (slot_lanes.error[j]) begin
            slot_lanes.hit[j] = 1'b0;
            tag_errors++;
            if (ref_valid) stale_lanes++;
          end
        end
        lanes[s] = slot_lanes;
      end
    endfunction

    // Compare the outputs after edge k
    function void check(longint k, logic [767:0] insn, logic rsp_valid, logic [63:0] rsp_data);
      if (k < compare_from) return;
      if (rsp_valid !== response_valid)
        fail($sformatf("cycle %0d: cfg_rsp_valid %b, expected %b", k, rsp_valid, response_valid));
      else if (response_valid) begin
        responses_checked++;
        if (rsp_data !== response_data)
          fail($sformatf("cycle %0d: cfg_rsp_data %h, expected %h", k, rsp_data, response_data));
      end
      foreach (word[s]) begin
        logic [191:0] seen;
        logic [191:0] mask;
        logic [191:0] differ;
        seen = insn[WORD_BITS * s +: WORD_BITS];
        if (seen[184] !== word_valid[s]) begin
          fail($sformatf("cycle %0d slot %0d: word valid %b, expected %b", k, s, seen[184], word_valid[s]));
          continue;
        end
        mask = word_mask[s];
        mask[184] = 1'b0;
        differ = (seen ^ word[s]) & mask;
        if (word_valid[s]) begin
          words_checked++;
          if (mask[0]) templates_checked++;
        end
        if (differ != 0) fail(describe_word(k, s, seen, word[s], differ, word_valid[s]));
      end
    endfunction

    function bit reading();
      return (request.valid && !request.write) || read_due || response_valid;
    endfunction

    function logic [15:0] counter(int lane);
      return errors[lane];
    endfunction

  endclass

endpackage
