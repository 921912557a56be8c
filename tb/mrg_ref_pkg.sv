// Reference model of the block at its ports

`timescale 1ps/1ps

package mrg_ref_pkg;

  localparam int CLUSTERS = 12;
  localparam int PARTITIONS = 4;
  localparam int LANES = 16;
  localparam int SLOTS = 16;
  localparam int LANE_SPAN = 12;
  localparam int ENTRIES = 256;
  localparam int INPUT_DEPTH = 64;
  localparam int COUNT_DEPTH = 4096;
  localparam int TARGET_TOP = 4;
  localparam int PRINT_LIMIT = 40;

  // Packet operations
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_TEMPLATE = 2;
  localparam int OP_RESERVED = 3;

  // Register addresses
  localparam int ADDR_LANE = 'h000;
  localparam int ADDR_SLOT = 'h010;
  localparam int ADDR_ERRORS = 'h020;
  localparam int ADDR_DELAY = 'h000;
  localparam int ADDR_CONTROL = 'h010;
  localparam int ADDR_REFUSED = 'h011;

  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [5:0]  tag;
    logic [7:0]  ptr;
    logic [29:0] data;
  } reply_t;

  typedef struct packed {
    logic             send;
    logic [3:0]       valid;
    logic [3:0]       hit;
    logic [3:0]       error;
    logic [3:0][7:0]  ptr;
    logic [3:0][29:0] data;
  } lanes_t;

  typedef enum int {
    SET_DELAY,
    SET_CONTROL,
    SET_SELECT,
    SET_DEFAULT,
    SET_SLOT,
    CLEAR_ERRORS,
    SET_TEMPLATE
  } action_t;

  typedef struct {
    longint      due;
    action_t     action;
    int          part;
    int          index;
    logic [63:0] value;
  } pending_t;

  typedef struct {
    logic [63:0] value;
    bit          counter;
    int          part;
    int          lane;
    int          target;
    int          address;
    longint      issued;
  } read_t;

  function automatic logic [63:0] header(int op, int target, int address, int count);
    logic [63:0] word;
    word = '0;
    word[63:62] = op[1:0];
    word[60:58] = target[2:0];
    word[42:32] = address[10:0];
    word[7:0] = count[7:0];
    return word;
  endfunction

  function automatic logic [63:0] lane_word(int select, int pointer, logic [29:0] data);
    logic [63:0] word;
    word = '0;
    word[3:0] = select[3:0];
    word[15:8] = pointer[7:0];
    word[61:32] = data;
    return word;
  endfunction

  // Fields of a word that differ from the expected one
  function automatic string describe_word(longint k, int s, logic [191:0] seen, logic [191:0] expected, logic [191:0] differ,
                                         bit sent);
    string text;
    text = $sformatf("cycle %0d slot %0d (%s):", k, s, sent ? "word" : "held word");
    if (differ[63:0] != 0)
      text = {text, $sformatf(" template %h expected %h", seen[63:0], expected[63:0])};
    for (int j = 0; j < 4; j++)
      if (differ[64 + 30 * j +: 30] != 0)
        text = {text, $sformatf(" lane %0d data %h expected %h", j, seen[64 + 30 * j +: 30],
                                expected[64 + 30 * j +: 30])};
    if (differ[188:185] != 0) text = {text, $sformatf(" hits %b expected %b", seen[188:185], expected[188:185])};
    if (differ[190:189] != 0) text = {text, $sformatf(" winner %0d expected %0d", seen[190:189], expected[190:189])};
    if (differ[191]) text = {text, $sformatf(" tag error %b expected %b", seen[191], expected[191])};
    return text;
  endfunction

  // Seeded generator, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class mrg_ref;

    // Registers as they act, the value after the last modelled edge
    logic [4:0]   delay [CLUSTERS];
    longint       refill_until [CLUSTERS];
    longint       refill_end [CLUSTERS];
    logic         control;
    logic [3:0]   select [PARTITIONS][LANES];
    logic [7:0]   default_ptr [PARTITIONS][LANES];
    logic [29:0]  default_data [PARTITIONS][LANES];
    logic [3:0]   reference [PARTITIONS][4];
    logic [15:0]  errors [PARTITIONS][LANES];
    logic [63:0]  template_word [SLOTS][ENTRIES];
    bit           template_known [SLOTS][ENTRIES];

    // Registers as the packet stream leaves them
    logic [4:0]   arch_delay [CLUSTERS];
    logic         arch_control;
    logic [15:0]  arch_refused;
    logic [3:0]   arch_select [PARTITIONS][LANES];
    logic [7:0]   arch_default_ptr [PARTITIONS][LANES];
    logic [29:0]  arch_default_data [PARTITIONS][LANES];
    logic [3:0]   arch_reference [PARTITIONS][4];

    // Pipeline
    reply_t       inputs [INPUT_DEPTH][CLUSTERS];
    reply_t       aligned [8][CLUSTERS];
    lanes_t       selected [SLOTS];
    logic [191:0] merged [SLOTS];
    bit           merged_known [SLOTS];
    logic [7:0]   merged_pointer [SLOTS];
    bit           template_seen [SLOTS][ENTRIES];
    logic [191:0] word [SLOTS];
    logic [191:0] word_mask [SLOTS];
    bit           word_valid [SLOTS];
    bit           lane_error [PARTITIONS][LANES];
    bit           lane_error_late [PARTITIONS][LANES];
    bit           lane_cleared [PARTITIONS][LANES];
    logic [15:0]  count_history [COUNT_DEPTH][PARTITIONS][LANES];

    pending_t     pending [$];
    read_t        reads [$];

    // Packet decoder
    int           words_left;
    int           op;
    int           target;
    int           address;
    bit           refused_packet;

    // Reset and bookkeeping
    bit           in_reset;
    longint       reset_low_edge;
    longint       reset_high_edge;
    longint       compare_from;
    longint       responses_ignored_until;
    longint       last_lookup_edge;
    int           failures;
    int           printed;
    longint       words_checked;
    longint       templates_checked;
    longint       responses_checked;
    longint       tag_errors;
    longint       stale_lanes;
    longint       unreferenced;

    // Last CONTROL data word, for the bench's own checks
    longint       control_taken;
    longint       control_next;
    bit           control_value;
    longint       control_due;
    longint       control_refill_end;

    function new();
      failures = 0;
      printed = 0;
      words_checked = 0;
      templates_checked = 0;
      responses_checked = 0;
      tag_errors = 0;
      stale_lanes = 0;
      unreferenced = 0;
      control_taken = -1;
      control_next = -1;
      control_value = 0;
      control_due = -1;
      control_refill_end = -1;
      in_reset = 0;
      reset_low_edge = -1000;
      reset_high_edge = -1000;
      compare_from = 64'sh3fff_ffff_ffff_ffff;
      // Check words from six edges after rst_n is first sampled low, and responses from two
      responses_ignored_until = 1;
      foreach (template_known[s, e]) begin
        template_known[s][e] = 0;
        template_word[s][e] = '0;
        template_seen[s][e] = 0;
      end
      foreach (inputs[t, c]) inputs[t][c] = '0;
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

    // Return every register to its reset value
    function void clear_state();
      foreach (delay[c]) begin
        delay[c] = '0;
        arch_delay[c] = '0;
        refill_until[c] = 0;
        refill_end[c] = 0;
      end
      control = 0;
      arch_control = 0;
      arch_refused = '0;
      foreach (select[p, i]) begin
        select[p][i] = '0;
        default_ptr[p][i] = '0;
        default_data[p][i] = '0;
        errors[p][i] = '0;
        arch_select[p][i] = '0;
        arch_default_ptr[p][i] = '0;
        arch_default_data[p][i] = '0;
        lane_error[p][i] = 0;
        lane_error_late[p][i] = 0;
        lane_cleared[p][i] = 0;
      end
      foreach (reference[p, s]) begin
        reference[p][s] = '0;
        arch_reference[p][s] = '0;
      end
      foreach (aligned[t, c]) aligned[t][c] = '0;
      foreach (selected[s]) begin
        selected[s] = '0;
        merged[s] = '0;
        merged_known[s] = 0;
        word_valid[s] = 0;
        word_mask[s] = '0;
      end
      pending.delete();
      reads.delete();
      words_left = 0;
      refused_packet = 0;
      last_lookup_edge = -100;
    endfunction

    // Advance the model by the rising edge k
    function void step(longint k, bit rst_n, logic [11:0] valid, logic [11:0] hit, logic [71:0] tag,
                       logic [95:0] ptr, logic [359:0] data, bit fire, logic [63:0] word_in);
      int slot;
      slot = int'(k & (INPUT_DEPTH - 1));

      // Flag a word taken while the block is in reset
      if (fire && handshake_low(k - 1))
        fail($sformatf("cycle %0d: configuration word taken while the block is in reset, rst_n low from cycle %0d",
                       k, reset_low_edge));

      if (!rst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_low_edge = k;
          compare_from = k + 6;
          // A response can still be taken at edge k + 1, with its read already cleared here
          responses_ignored_until = k + 1;
          if (reads.size() != 0)
            $display("cycle %0d: reset drops %0d read responses in flight", k, reads.size());
        end
        clear_state();
        foreach (inputs[slot][c]) inputs[slot][c] = '0;
        record_counts(k);
        return;
      end

      // Top leaves reset two edges after rst_n is sampled high, with a delay of 1
      if (in_reset) begin
        in_reset = 0;
        reset_high_edge = k;
        foreach (refill_until[c]) refill_until[c] = k + 3;
      end

      foreach (inputs[slot][c]) begin
        inputs[slot][c].valid = valid[c];
        inputs[slot][c].hit = hit[c];
        inputs[slot][c].tag = tag[6*c +: 6];
        inputs[slot][c].ptr = ptr[8*c +: 8];
        inputs[slot][c].data = data[30*c +: 30];
      end

      update_words();
      merge_lanes();
      select_lanes(k);
      align(k);
      apply_pending(k);
      update_counters();
      record_counts(k);
      if (fire) accept(k, word_in);
    endfunction

    // Cycles in which cfg_in_ready and cfg_out_valid must be 0
    // They fall with the top's reset, one edge after rst_n is first sampled low. After rst_n is first sampled
    // high at edge r they stay 0 through cycle r + 2, because the partitions leave reset later.
    function bit handshake_low(longint k);
      if (in_reset) return k >= reset_low_edge + 1;
      return k <= reset_high_edge + 2;
    endfunction

    // Word register, edge E + 5
    function void update_words();
      foreach (word[s]) begin
        if (merged_valid(s)) begin
          word[s] = merged[s];
          word_valid[s] = 1;
          word_mask[s] = '1;
          if (!merged_known[s]) word_mask[s][63:0] = '0;
          else template_seen[s][merged_pointer[s]] = 1;
        end
        else begin
          word_valid[s] = 0;
        end
      end
    endfunction

    function bit merged_valid(int s);
      return merged[s][184];
    endfunction

    // Merge, default substitution and template read, edge E + 4
    function void merge_lanes();
      foreach (selected[s]) begin
        lanes_t lanes;
        int part;
        int base;
        int winner;
        logic [7:0] pointer;
        logic [191:0] result;
        lanes = selected[s];
        part = s / 4;
        base = 4 * (s % 4);
        result = '0;
        merged_known[s] = 0;
        if (lanes.send) begin
          winner = 0;
          if (lanes.hit != 0) begin
            while (!lanes.hit[winner]) winner++;
            pointer = lanes.ptr[winner];
          end
          else begin
            while (!lanes.valid[winner]) winner++;
            pointer = default_ptr[part][base + winner];
          end
          for (int j = 0; j < 4; j++)
            result[64 + 30 * j +: 30] = lanes.hit[j] ? lanes.data[j] : default_data[part][base + j];
          result[63:0] = template_word[s][pointer];
          merged_known[s] = template_known[s][pointer];
          merged_pointer[s] = pointer;
          result[184] = 1'b1;
          result[188:185] = lanes.hit;
          result[190:189] = winner[1:0];
          result[191] = |lanes.error;
        end
        merged[s] = result;
      end
    endfunction

    // Lane select, reference select and tag compare, edge E + 3
    function void select_lanes(longint k);
      int row;
      row = int'((k - 3) & 7);
      foreach (selected[s]) begin
        lanes_t lanes;
        logic [5:0] tags [4];
        int part;
        int local_slot;
        int ref_cluster;
        bit ref_valid;
        logic [5:0] slot_tag;
        part = s / 4;
        local_slot = s % 4;
        lanes = '0;
        for (int j = 0; j < 4; j++) begin
          int lane;
          lane = 4 * local_slot + j;
          tags[j] = '0;
          if (select[part][lane] < LANE_SPAN) begin
            reply_t reply;
            reply = aligned[row][(lane + int'(select[part][lane])) % CLUSTERS];
            lanes.valid[j] = reply.valid;
            lanes.hit[j] = reply.valid & reply.hit;
            lanes.ptr[j] = reply.ptr;
            lanes.data[j] = reply.data;
            tags[j] = reply.tag;
          end
        end

        // Take the slot's tag from the reference cluster, selected by a lane or not
        ref_cluster = int'(reference[part][local_slot]);
        ref_valid = ref_cluster < CLUSTERS && aligned[row][ref_cluster].valid;
        slot_tag = ref_valid ? aligned[row][ref_cluster].tag : '0;
        if (!ref_valid && lanes.valid != 0) unreferenced++;
        lanes.send = ref_valid && lanes.valid != 0;

        // Without the reference cluster the slot has no tag, so every valid lane is in error
        for (int j = 0; j < 4; j++) begin
          lanes.error[j] = lanes.valid[j] && (!ref_valid || tags[j] != slot_tag);
          if (lanes.error[j]) begin
            lanes.hit[j] = 1'b0;
            tag_errors++;
            if (ref_valid) stale_lanes++;
          end
          lane_error[part][4 * local_slot + j] = lanes.error[j];
        end
        selected[s] = lanes;
      end
    endfunction

    // Aligned register, edge E. The port register samples a reply at the edge that ends its cycle, which
    // the timing table of the interface calls t0 + 1, so the reply sampled at edge t reaches E = t + 1 + D.
    function void align(longint k);
      int row;
      bit any;
      row = int'(k & 7);
      any = 0;
      foreach (aligned[row][c]) begin
        longint source;
        reply_t reply;
        source = k - 1 - (longint'(delay[c]) + 1);
        reply = '0;
        if (source >= 0) reply = inputs[int'(source & (INPUT_DEPTH - 1))][c];
        reply.valid = reply.valid && control && k > refill_until[c];
        aligned[row][c] = reply;
        any = any | reply.valid;
      end
      if (any) last_lookup_edge = k;
    endfunction

    // Writes that act at edge k
    function void apply_pending(longint k);
      pending_t later [$];
      foreach (lane_cleared[p, i]) lane_cleared[p][i] = 0;
      foreach (pending[n]) begin
        pending_t item;
        item = pending[n];
        if (item.due != k) begin
          later.push_back(item);
          continue;
        end
        case (item.action)
          SET_DELAY: begin
            delay[item.index] = item.value[4:0];
            refill_until[item.index] = k + longint'(item.value[4:0]) + 1;
          end
          SET_CONTROL: control = item.value[0];
          SET_SELECT: select[item.part][item.index] = item.value[3:0];
          SET_DEFAULT: begin
            default_ptr[item.part][item.index] = item.value[15:8];
            default_data[item.part][item.index] = item.value[61:32];
          end
          SET_SLOT: reference[item.part][item.index] = item.value[3:0];
          CLEAR_ERRORS: lane_cleared[item.part][item.index] = 1;
          SET_TEMPLATE: begin
            template_word[item.index / ENTRIES][item.index % ENTRIES] = item.value;
            template_known[item.index / ENTRIES][item.index % ENTRIES] = 1;
          end
          default: ;
        endcase
      end
      pending = later;
    endfunction

    // A clear at the edge of a tag error wins
    function void update_counters();
      foreach (errors[p, i]) begin
        bit counted;
        // Count at the merge edge, one after the tag compare
        counted = lane_error_late[p][i];
        lane_error_late[p][i] = lane_error[p][i];
        if (lane_cleared[p][i]) errors[p][i] = '0;
        else if (counted && errors[p][i] != 16'hffff) errors[p][i] = errors[p][i] + 1;
      end
    endfunction

    function void record_counts(longint k);
      int row;
      row = int'(k & (COUNT_DEPTH - 1));
      foreach (errors[p, i]) count_history[row][p][i] = in_reset ? 16'd0 : errors[p][i];
    endfunction

    function void schedule(longint due, action_t action, int part, int index, logic [63:0] value);
      pending_t item;
      item.due = due;
      item.action = action;
      item.part = part;
      item.index = index;
      item.value = value;
      pending.push_back(item);
    endfunction

    // Configuration word taken at edge a
    function void accept(longint a, logic [63:0] w);
      if (control_taken >= 0 && control_next < 0 && a > control_taken) control_next = a;
      if (words_left == 0) begin
        op = int'(w[63:62]);
        target = int'(w[60:58]);
        address = int'(w[42:32]);
        if (op == OP_READ) begin
          for (int j = 0; j <= int'(w[7:0]); j++) expect_read(a, target, (address + j) % 2048);
          return;
        end
        words_left = int'(w[7:0]) + 1;
        refused_packet = 0;
        if (op == OP_TEMPLATE) begin
          address = address % 1024;
          if (arch_control && target < TARGET_TOP) begin
            refused_packet = 1;
            if (arch_refused != 16'hffff) arch_refused = arch_refused + 1;
          end
        end
        return;
      end

      words_left--;
      if (op == OP_WRITE) begin
        write_register(a, w);
        address = (address + 1) % 2048;
      end
      else if (op == OP_TEMPLATE) begin
        if (!refused_packet && target < TARGET_TOP) write_template(a, w);
        address = (address + 1) % 1024;
      end
    endfunction

    function void write_register(longint a, logic [63:0] w);
      if (target == TARGET_TOP) begin
        if (address < CLUSTERS) begin
          arch_delay[address] = w[4:0];
          refill_end[address] = a + 1 + longint'(w[4:0]) + 1;
          schedule(a + 1, SET_DELAY, 0, address, w);
        end
        else if (address == ADDR_CONTROL) begin
          longint due;
          arch_control = w[0];
          due = a + 1;
          control_refill_end = 0;
          if (w[0]) begin
            foreach (refill_end[c])
              if (refill_end[c] > control_refill_end) control_refill_end = refill_end[c];
            if (control_refill_end > due) due = control_refill_end;
          end
          control_taken = a;
          control_next = -1;
          control_value = w[0];
          control_due = due;
          schedule(due, SET_CONTROL, 0, 0, w);
        end
        else if (address == ADDR_REFUSED) begin
          arch_refused = '0;
        end
      end
      else if (target < TARGET_TOP) begin
        if (address < ADDR_LANE + LANES) begin
          arch_select[target][address] = w[3:0];
          arch_default_ptr[target][address] = w[15:8];
          arch_default_data[target][address] = w[61:32];
          schedule(a + 5, SET_SELECT, target, address, w);
          schedule(a + 6, SET_DEFAULT, target, address, w);
        end
        else if (address >= ADDR_SLOT && address < ADDR_SLOT + 4) begin
          arch_reference[target][address - ADDR_SLOT] = w[3:0];
          schedule(a + 5, SET_SLOT, target, address - ADDR_SLOT, w);
        end
        else if (address >= ADDR_ERRORS && address < ADDR_ERRORS + LANES) begin
          schedule(a + 5, CLEAR_ERRORS, target, address - ADDR_ERRORS, w);
        end
      end
    endfunction

    function void write_template(longint a, logic [63:0] w);
      int slot;
      if (a + 5 <= last_lookup_edge + 4)
        fail($sformatf("cycle %0d: template word taken while the lookup aligned at cycle %0d has still to read its template",
                       a, last_lookup_edge));
      slot = 4 * target + address / ENTRIES;
      schedule(a + 5, SET_TEMPLATE, target, slot * ENTRIES + address % ENTRIES, w);
    endfunction

    function void expect_read(longint a, int read_target, int read_address);
      read_t item;
      item.value = '0;
      item.counter = 0;
      item.part = read_target;
      item.lane = 0;
      item.target = read_target;
      item.address = read_address;
      item.issued = a;
      if (read_target == TARGET_TOP) begin
        if (read_address < CLUSTERS) item.value[4:0] = arch_delay[read_address];
        else if (read_address == ADDR_CONTROL) item.value[0] = arch_control;
        else if (read_address == ADDR_REFUSED) item.value[15:0] = arch_refused;
      end
      else if (read_target < TARGET_TOP) begin
        if (read_address < ADDR_LANE + LANES) begin
          item.value = lane_word(int'(arch_select[read_target][read_address]),
                                 int'(arch_default_ptr[read_target][read_address]),
                                 arch_default_data[read_target][read_address]);
        end
        else if (read_address >= ADDR_SLOT && read_address < ADDR_SLOT + 4) begin
          item.value[3:0] = arch_reference[read_target][read_address - ADDR_SLOT];
        end
        else if (read_address >= ADDR_ERRORS && read_address < ADDR_ERRORS + LANES) begin
          item.counter = 1;
          item.lane = read_address - ADDR_ERRORS;
        end
      end
      reads.push_back(item);
    endfunction

    // Read response taken at edge k
    function void check_response(longint k, logic [63:0] value);
      read_t item;
      if (reads.size() == 0) begin
        if (k <= responses_ignored_until) return;
        fail($sformatf("cycle %0d: read response %h with no read outstanding", k, value));
        return;
      end
      item = reads.pop_front();
      responses_checked++;
      if (item.counter) begin
        longint low;
        longint high;
        bit found;
        low = item.issued + 5;
        high = k - 1;
        if (high - low >= COUNT_DEPTH) low = high - COUNT_DEPTH + 1;
        found = 0;
        for (longint e = low; e <= high; e++)
          if (value == {48'd0, count_history[int'(e & (COUNT_DEPTH - 1))][item.part][item.lane]}) found = 1;
        if (!found)
          fail($sformatf("cycle %0d: read of partition %0d ERRORS[%0d] returned %h, counter was %0d to %0d over cycles %0d to %0d",
                         k, item.part, item.lane, value,
                         count_history[int'(low & (COUNT_DEPTH - 1))][item.part][item.lane],
                         count_history[int'(high & (COUNT_DEPTH - 1))][item.part][item.lane], low, high));
      end
      else if (value !== item.value) begin
        fail($sformatf("cycle %0d: read of target %0d address %h returned %h, expected %h",
                       k, item.target, item.address, value, item.value));
      end
    endfunction

    // Compare the words after edge k
    function void check_words(longint k, logic [3071:0] insn);
      if (k < compare_from) return;
      foreach (word[s]) begin
        logic [191:0] seen;
        logic [191:0] mask;
        logic [191:0] differ;
        seen = insn[192 * s +: 192];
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

    function int templates_seen();
      int total;
      total = 0;
      foreach (template_seen[s, e]) total += int'(template_seen[s][e]);
      return total;
    endfunction

    function void forget_seen();
      foreach (template_seen[s, e]) template_seen[s][e] = 0;
    endfunction

    function int outstanding();
      return reads.size();
    endfunction

    function logic [15:0] counter(int part, int lane);
      return errors[part][lane];
    endfunction

  endclass

endpackage
