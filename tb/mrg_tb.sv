// Top-level testbench
`timescale 1ps/1ps

module mrg_tb;
  import mrg_ref_pkg::*;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [37:0]   scan_in;
  wire  [37:0]   scan_out;
  logic [11:0]   reply_valid;
  logic [11:0]   reply_hit;
  logic [71:0]   reply_tag;
  logic [95:0]   reply_ptr;
  logic [359:0]  reply_data;
  logic          cfg_in_valid;
  logic [63:0]   cfg_in_data;
  wire           cfg_in_ready;
  wire           cfg_out_valid;
  wire  [63:0]   cfg_out_data;
  logic          cfg_out_ready;
  wire  [3071:0] insn_word;

  mrg_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .reply_valid   (reply_valid),
    .reply_hit     (reply_hit),
    .reply_tag     (reply_tag),
    .reply_ptr     (reply_ptr),
    .reply_data    (reply_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .insn_word     (insn_word)
  );

  mrg_ref       model;
  random_source rng;

  // Run settings
  string  test_name;
  int     seed;
  bit     trace;
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     low_ps;
  int     sample_ps;
  longint cycle;
  longint cycle_limit;

  // Host side of the configuration lanes
  logic [63:0] host_queue [$];
  bit          host_hold;
  bit          host_taken;
  int          host_gap_percent;
  int          ready_percent;
  int          ready_burst;
  int          ready_left;
  bit          ready_level;
  bit          in_fire;
  bit          out_fire;

  // Reset level, the phase that drives it and the first word after it
  bit          reset_level;
  bit          reset_in_high_phase;
  longint      first_word_deadline;

  // Reply generator
  bit          traffic;
  int          latency [CLUSTERS];
  int          delay_now [CLUSTERS];
  int          valid_percent;
  int          lookup_percent;
  int          hit_percent;
  int          corrupt_percent;
  int          ptr_low;
  int          ptr_high;
  bit          ptr_sweep;
  int          sweep_entries;
  bit          distinct_tags;
  bit          lookup_valid [256];
  longint      lookup_from;
  longint      lookup_until;
  int          lookup_gap;

  // Tag cases on clusters 0 to 4
  int          pattern_step;
  int          pattern_end;
  logic [5:0]  pattern_tag [4];

  // Directed checks
  int          words_sent [SLOTS];
  logic [3:0]  must_hit [SLOTS];
  bit          checking_hits;
  logic [63:0] responses [$];
  longint      offered_at;
  longint      control_offered;

  // Figures
  bit          measuring;
  longint      measured_cycles;
  longint      measured_words;
  bit          timing_latency;
  int          worst_latency;

  // Clock, sampling and the reference model

  event cycle_done;

  // One process runs the clock, so that the checks are built once
  initial begin
    #1;
    forever begin
      drive_inputs();
      #(low_ps - sample_ps - 1);
      sample_edge();
      #(sample_ps);
      clk = 1'b1;
      model.step(cycle, rst_n, reply_valid, reply_hit, reply_tag, reply_ptr, reply_data, in_fire, cfg_in_data);
      after_edge();
      #(high_ps / 2);
      if (reset_in_high_phase) drive_reset(cycle + 1);
      #(high_ps - high_ps / 2);
      clk = 1'b0;
      cycle++;
      if (cycle > cycle_limit) begin
        model.fail($sformatf("watchdog: run still going at cycle %0d", cycle));
        finish_run();
      end
      -> cycle_done;
      #1;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  // Sample what the flops see at the coming edge
  task automatic sample_edge();
    if (cycle > 0) begin
      model.check_words(cycle - 1, insn_word);
      check_quiet(cycle - 1);
      measure(cycle - 1);
    end
    in_fire = cfg_in_valid && cfg_in_ready;
    out_fire = cfg_out_valid && cfg_out_ready;
    if (out_fire) begin
      model.check_response(cycle, cfg_out_data);
      responses.push_back(cfg_out_data);
    end
    if (trace)
      $display("T %0d %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, rst_n, reply_valid, reply_hit, reply_tag,
               reply_ptr, reply_data, cfg_in_valid, cfg_in_ready, cfg_in_data, cfg_out_valid, cfg_out_ready,
               cfg_out_data, insn_word);
    if (trace)
      $display("C %0d %b %b %b", cycle, cfg_in_ready, cfg_out_valid, word_valid_bits());
  endtask

  // Gather the valid bit of every slot's word
  function automatic logic [15:0] word_valid_bits();
    logic [15:0] bits;
    for (int slot = 0; slot < 16; slot++) begin
      bits[slot] = insn_word[192 * slot + 184];
    end
    return bits;
  endfunction

  task automatic after_edge();
    if (in_fire) begin
      void'(host_queue.pop_front());
      host_taken = 1;
      if (model.control_taken == cycle) control_offered = offered_at;
      if (first_word_deadline >= 0) begin
        if (cycle > first_word_deadline)
          model.fail($sformatf("cycle %0d: first word after reset taken later than cycle %0d", cycle,
                               first_word_deadline));
        first_word_deadline = -1;
      end
    end
    if (first_word_deadline >= 0 && cycle >= first_word_deadline) begin
      model.fail($sformatf("cycle %0d: first word after reset not taken", cycle));
      first_word_deadline = -1;
    end
  endtask

  // Outputs stay quiet while any level is in reset
  task automatic check_quiet(longint k);
    if (model.handshake_low(k)) begin
      if (cfg_in_ready !== 1'b0)
        model.fail($sformatf("cycle %0d: cfg_in_ready high during reset", k));
      if (cfg_out_valid !== 1'b0)
        model.fail($sformatf("cycle %0d: cfg_out_valid high during reset", k));
    end
  endtask

  // Count words and the latency of every hit lane. A reply sampled at edge t was on the port from edge t - 1.
  task automatic measure(longint k);
    for (int s = 0; s < SLOTS; s++) begin
      logic [191:0] seen;
      seen = insn_word[192 * s +: 192];
      if (!seen[184]) continue;
      words_sent[s]++;
      if (checking_hits && (seen[188:185] & must_hit[s]) != must_hit[s])
        model.flag($sformatf("cycle %0d slot %0d: hit flags %b, lanes %b must hit in every word", k, s, seen[188:185],
                             must_hit[s]));
      if (measuring) measured_words++;
      if (!timing_latency) continue;
      for (int j = 0; j < 4; j++) begin
        logic [29:0] data;
        int cluster;
        int sent;
        int elapsed;
        if (!seen[185 + j]) continue;
        data = seen[64 + 30 * j +: 30];
        cluster = int'(data[29:26]);
        sent = int'(data[25:12]);
        if (cluster >= CLUSTERS) continue;
        elapsed = int'((k + 1 - longint'(sent)) & 16383) - delay_now[cluster];
        if (elapsed > worst_latency) worst_latency = elapsed;
      end
    end
    if (measuring) measured_cycles++;
  endtask

  // Drive rst_n for the given edge
  task automatic drive_reset(longint sample);
    if (rst_n === 1'b0 && reset_level && host_queue.size() != 0) first_word_deadline = sample + 8;
    rst_n = reset_level;
  endtask

  // Inputs for the coming edge
  task automatic drive_inputs();
    if (!reset_in_high_phase) drive_reset(cycle);

    if (host_taken) cfg_in_valid = 1'b0;
    host_taken = 0;
    if (!cfg_in_valid) begin
      cfg_in_data = rng.next();
      if (host_queue.size() != 0 && !host_hold && !rng.chance(host_gap_percent)) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = host_queue[0];
        offered_at = cycle;
      end
    end

    if (ready_left == 0) begin
      ready_level = rng.chance(ready_percent);
      ready_left = 1 + rng.below(ready_burst);
    end
    ready_left--;
    cfg_out_ready = ready_level;

    drive_replies();
  endtask

  // Reply data carries the cluster and the sampling edge for the latency figure
  task automatic drive_replies();
    int index;
    index = int'(cycle & 255);
    lookup_valid[index] = rng.chance(lookup_percent);
    if (lookup_gap > 0)
      lookup_valid[index] = cycle >= lookup_from && cycle < lookup_until && (cycle - lookup_from) % lookup_gap == 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      longint lookup;
      logic [5:0] tag;
      logic [7:0] pointer;
      lookup = cycle - latency[c];
      tag = 6'(lookup);
      if (distinct_tags) tag = 6'(lookup + c);
      if (rng.chance(corrupt_percent)) tag = tag ^ 6'(1 + rng.below(63));
      pointer = ptr_sweep ? 8'(lookup % sweep_entries) : 8'(ptr_low + rng.below(ptr_high - ptr_low + 1));
      reply_valid[c] = traffic && lookup >= 0 && lookup_valid[int'(lookup & 255)] && rng.chance(valid_percent);
      reply_hit[c] = rng.chance(hit_percent);
      reply_tag[6 * c +: 6] = tag;
      reply_ptr[8 * c +: 8] = pointer;
      reply_data[30 * c +: 30] = {4'(c), 14'(cycle), 12'(rng.next())};
    end
    if (pattern_step < pattern_end) drive_pattern();
  endtask

  // One tag case a cycle: the valid lanes, three tags over four lanes, and the reference cluster
  task automatic drive_pattern();
    int subset;
    int tags;
    int reference;
    subset = pattern_step % 16;
    tags = (pattern_step / 16) % 81;
    reference = pattern_step / (16 * 81);
    reply_valid = '0;
    reply_hit = '1;
    for (int c = 0; c < 4; c++) begin
      reply_valid[c] = subset[c];
      reply_tag[6 * c +: 6] = pattern_tag[tags % 3];
      tags = tags / 3;
    end
    reply_valid[4] = reference != 0;
    reply_tag[24 +: 6] = pattern_tag[reference == 0 ? rng.below(4) : reference - 1];
    pattern_step++;
  endtask

  task automatic phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  // Configuration packets

  task automatic send(logic [63:0] word);
    host_queue.push_back(word);
  endtask

  task automatic write_registers(int target, int address, logic [63:0] values [$]);
    send(header(OP_WRITE, target, address, values.size() - 1));
    foreach (values[n]) send(values[n]);
  endtask

  task automatic write_one(int target, int address, logic [63:0] value);
    send(header(OP_WRITE, target, address, 0));
    send(value);
  endtask

  task automatic read_registers(int target, int address, int words);
    send(header(OP_READ, target, address, words - 1));
  endtask

  task automatic write_templates(int part, int address, logic [63:0] values [$]);
    send(header(OP_TEMPLATE, part, address, values.size() - 1));
    foreach (values[n]) send(values[n]);
  endtask

  task automatic set_traffic(bit enable);
    write_one(TARGET_TOP, ADDR_CONTROL, {63'd0, enable});
  endtask

  // Wait until every queued word has been taken
  task automatic flush();
    longint limit;
    limit = cycle + 20000;
    while (host_queue.size() != 0 || (cfg_in_valid && !host_taken)) begin
      tick();
      if (cycle > limit) begin
        model.fail($sformatf("cycle %0d: configuration words not taken", cycle));
        finish_run();
      end
    end
  endtask

  // Wait until every read has been answered
  task automatic collect();
    longint limit;
    flush();
    limit = cycle + 20000;
    while (model.outstanding() != 0) begin
      tick();
      if (cycle > limit) begin
        model.fail($sformatf("cycle %0d: %0d read responses missing", cycle, model.outstanding()));
        finish_run();
      end
    end
  endtask

  // Let every lookup in flight leave the partitions
  task automatic drain();
    flush();
    cycles(48);
  endtask

  // Delays and the cluster latencies that line replies up
  task automatic set_delays(int delays [CLUSTERS]);
    logic [63:0] values [$];
    int longest;
    longest = 0;
    foreach (delays[c]) if (delays[c] > longest) longest = delays[c];
    foreach (delays[c]) begin
      values.push_back(64'(delays[c] - 1));
      delay_now[c] = delays[c] - 1;
      latency[c] = longest - delays[c];
    end
    write_registers(TARGET_TOP, ADDR_DELAY, values);
  endtask

  task automatic configure_lanes(int part, int select_limit, int pointer_limit);
    logic [63:0] lanes [$];
    logic [63:0] slots [$];
    for (int i = 0; i < LANES; i++)
      lanes.push_back(lane_word(rng.below(select_limit), rng.below(pointer_limit), 30'(rng.next())));
    // Every slot names a cluster, since a slot without a reference sends no word
    for (int s = 0; s < 4; s++) slots.push_back(64'(rng.below(CLUSTERS)));
    write_registers(part, ADDR_LANE, lanes);
    write_registers(part, ADDR_SLOT, slots);
  endtask

  task automatic load_templates(int entries);
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < 4; s++) begin
        logic [63:0] values [$];
        for (int e = 0; e < entries; e++) values.push_back(rng.next());
        write_templates(p, s * ENTRIES, values);
      end
  endtask

  task automatic traffic_mix(int valid, int lookup, int hit, int corrupt);
    valid_percent = valid;
    lookup_percent = lookup;
    hit_percent = hit;
    corrupt_percent = corrupt;
  endtask

  task automatic read_everything();
    read_registers(TARGET_TOP, 0, 'h12);
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, 0, 'h30);
  endtask

  task automatic apply_reset(int length);
    host_hold = 1;
    reset_level = 0;
    cycles(length);
    reset_level = 1;
    host_hold = 0;
  endtask

  // Runs

  task automatic run_workload();
    int delays [CLUSTERS];
    phase("workload: configure delays, lanes and templates");
    foreach (delays[c]) delays[c] = 1 + rng.below(25);
    delays[rng.below(CLUSTERS)] = 1;
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    load_templates(16);
    flush();

    phase("workload: sustained traffic on all 16 slots");
    traffic_mix(100, 100, 75, 3);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(48);
    timing_latency = 1;
    measuring = 1;
    cycles(2000);
    measuring = 0;
    timing_latency = 0;

    phase("workload: stop and read the counters");
    set_traffic(0);
    drain();
    traffic = 0;
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    read_registers(TARGET_TOP, ADDR_CONTROL, 2);
    collect();

    $display("FIGURE words_per_cycle %0.3f", real'(measured_words) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (measured_words != 16 * measured_cycles)
      model.fail($sformatf("%0d words in %0d cycles, expected 16 a cycle", measured_words, measured_cycles));
    if (worst_latency > 9) model.fail($sformatf("latency %0d cycles over the limit of 9", worst_latency));
  endtask

  task automatic run_delays();
    int delays [CLUSTERS];
    phase("delays: D of 1 on every cluster");
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, 16, 16);
    load_templates(16);
    foreach (delays[c]) delays[c] = 1;
    set_delays(delays);
    traffic_mix(85, 90, 60, 2);
    ptr_low = 0;
    ptr_high = 31;
    traffic = 1;
    set_traffic(1);
    flush();
    timing_latency = 1;
    cycles(200);
    timing_latency = 0;

    phase("delays: stop, change to D of 32, restart");
    set_traffic(0);
    drain();
    foreach (delays[c]) delays[c] = 32;
    set_delays(delays);
    set_traffic(1);
    flush();
    timing_latency = 1;
    cycles(200);
    timing_latency = 0;

    phase("delays: stop, mixed D from 1 to 32, restart");
    set_traffic(0);
    drain();
    foreach (delays[c]) delays[c] = 1 + rng.below(32);
    delays[0] = 1;
    delays[1] = 32;
    set_delays(delays);
    set_traffic(1);
    flush();
    timing_latency = 1;
    cycles(200);
    timing_latency = 0;

    phase("delays: rewrite one delay with traffic running");
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'(delay_now[5]));
    flush();
    cycles(80);

    phase("delays: stop and read back");
    set_traffic(0);
    drain();
    traffic = 0;
    read_registers(TARGET_TOP, ADDR_DELAY, 'h12);
    collect();
    if (worst_latency != 8) model.fail($sformatf("latency %0d cycles, expected 8", worst_latency));
    $display("latency with the delay beyond 1 removed: %0d cycles", worst_latency);
  endtask

  task automatic run_reads();
    int delays [CLUSTERS];
    phase("reads: traffic with tag errors and cfg_out_ready at random");
    foreach (delays[c]) delays[c] = 1 + rng.below(8);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, 16, 8);
    traffic_mix(90, 95, 70, 8);
    ptr_low = 0;
    ptr_high = 255;
    traffic = 1;
    set_traffic(1);
    ready_percent = 35;
    ready_burst = 24;
    host_gap_percent = 20;
    collect();

    phase("reads: back-to-back multi-word reads of every target");
    for (int n = 0; n < 60; n++) begin
      int choice;
      int part;
      choice = rng.below(6);
      part = rng.below(PARTITIONS);
      case (choice)
        0: read_registers(TARGET_TOP, rng.below(20), 1 + rng.below(20));
        1: read_registers(part, rng.below('h30), 1 + rng.below(48));
        2: read_registers(part, ADDR_ERRORS, LANES);
        3: begin
          int lane;
          lane = rng.below(LANES);
          write_one(part, ADDR_LANE + lane, lane_word(rng.below(16), rng.below(8), 30'(rng.next())));
          read_registers(part, ADDR_LANE + lane, 1);
        end
        4: begin
          read_registers(5 + rng.below(3), rng.below(64), 1 + rng.below(4));
          read_registers(TARGET_TOP, ADDR_CONTROL, 2);
        end
        default: begin
          read_registers(part, ADDR_SLOT, 4);
          write_one(part, ADDR_SLOT + rng.below(4), 64'(rng.below(16)));
          read_registers(part, ADDR_SLOT, 4);
          read_registers(TARGET_TOP, ADDR_DELAY, CLUSTERS);
        end
      endcase
      if (rng.chance(30)) cycles(rng.below(40));
    end
    collect();

    phase("reads: hold cfg_out_ready low through a long read");
    ready_percent = 0;
    read_everything();
    cycles(300);
    if (host_queue.size() == 0)
      model.fail("cfg_in never stalled while cfg_out_ready was held low");
    ready_percent = 100;
    collect();

    phase("reads: stop traffic and read every register");
    set_traffic(0);
    drain();
    traffic = 0;
    ready_percent = 50;
    ready_burst = 4;
    read_everything();
    collect();
    ready_percent = 100;
    ready_burst = 1;
  endtask

  task automatic run_templates();
    int delays [CLUSTERS];
    int seen;
    phase("templates: traffic before any template is loaded");
    foreach (delays[c]) delays[c] = 1 + rng.below(32);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 256);
    traffic_mix(100, 100, 100, 0);
    ptr_sweep = 1;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(100);

    phase("templates: stop and load every template word in back-to-back packets");
    set_traffic(0);
    load_templates(ENTRIES);
    set_traffic(1);
    flush();

    phase("templates: sweep every entry of every slot through the words");
    model.forget_seen();
    cycles(300);
    seen = model.templates_seen();
    $display("template words checked through the words: %0d of %0d", seen, SLOTS * ENTRIES);
    if (seen != SLOTS * ENTRIES) model.fail($sformatf("only %0d template words reached the words", seen));

    phase("templates: template writes with traffic running are refused");
    begin
      logic [63:0] values [$];
      for (int e = 0; e < 8; e++) values.push_back(rng.next());
      write_templates(1, ENTRIES + 0, values);
      write_templates(3, 3 * ENTRIES + 200, values);
    end
    read_registers(TARGET_TOP, ADDR_CONTROL, 2);
    collect();
    cycles(300);
    write_one(TARGET_TOP, ADDR_REFUSED, 64'd0);
    read_registers(TARGET_TOP, ADDR_REFUSED, 1);

    phase("templates: stop");
    set_traffic(0);
    drain();
    traffic = 0;
    collect();
  endtask

  task automatic run_lanes();
    int delays [CLUSTERS];
    phase("lanes: full traffic");
    foreach (delays[c]) delays[c] = 1 + rng.below(16);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    load_templates(16);
    traffic_mix(100, 100, 70, 6);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(40);

    phase("lanes: rewrite lane and slot registers during traffic");
    for (int n = 0; n < 200; n++) begin
      int part;
      int choice;
      part = rng.below(PARTITIONS);
      choice = rng.below(10);
      if (choice < 6) begin
        logic [63:0] values [$];
        int first;
        int words;
        first = rng.below(LANES);
        words = 1 + rng.below(3);
        for (int i = 0; i < words; i++)
          values.push_back(lane_word(rng.below(choice == 0 ? 16 : LANE_SPAN), rng.below(16), 30'(rng.next())));
        write_registers(part, (ADDR_LANE + first) % LANES, values);
      end
      else if (choice < 8) begin
        write_one(part, ADDR_SLOT + rng.below(4), 64'(rng.below(16)));
      end
      else begin
        write_one(part, ADDR_ERRORS + rng.below(LANES), rng.next());
      end
      cycles(rng.below(10));
    end
    flush();
    cycles(20);

    phase("lanes: stop and read every register");
    set_traffic(0);
    drain();
    traffic = 0;
    read_everything();
    collect();
  endtask

  task automatic run_misalign();
    int delays [CLUSTERS];
    logic [63:0] lanes [$];
    logic [63:0] slots [$];
    phase("misalign: cluster 0 one cycle late and the reference of slot 0, lanes 0 to 3 on clusters 0 to 3");
    foreach (delays[c]) delays[c] = 2 + rng.below(20);
    set_delays(delays);
    write_one(TARGET_TOP, ADDR_DELAY, 64'(delay_now[0] + 1));
    for (int p = 0; p < PARTITIONS; p++) begin
      lanes.delete();
      slots.delete();
      for (int i = 0; i < LANES; i++) begin
        int select;
        select = 0;
        if (i >= 4)
          do select = rng.below(LANE_SPAN); while ((i + select) % CLUSTERS == 0);
        lanes.push_back(lane_word(select, rng.below(16), 30'(rng.next())));
      end
      slots.push_back(64'd0);
      for (int s = 1; s < 4; s++) slots.push_back(64'(1 + rng.below(CLUSTERS - 1)));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, slots);
    end
    load_templates(16);
    traffic_mix(100, 100, 80, 0);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(400);

    phase("misalign: stop and read the counters");
    set_traffic(0);
    drain();
    traffic = 0;
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    collect();

    // The stale reply of the reference sets the tag of slot 0, so its aligned lanes count the errors
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < LANES; i++) begin
        if (i >= 1 && i <= 3 && model.counter(p, i) < 300)
          model.fail($sformatf("partition %0d lane %0d counted only %0d errors against a late reference", p, i,
                               model.counter(p, i)));
        if ((i == 0 || i > 3) && model.counter(p, i) != 0)
          model.fail($sformatf("partition %0d lane %0d counted %0d errors", p, i, model.counter(p, i)));
      end
    $display("errors on lanes 0 to 3 of partition 0: %0d %0d %0d %0d", model.counter(0, 0), model.counter(0, 1),
             model.counter(0, 2), model.counter(0, 3));
  endtask

  task automatic run_spaces();
    logic [63:0] values [$];
    int delays [CLUSTERS];
    phase("spaces: lane register and template word at address 0");
    foreach (delays[c]) delays[c] = 1;
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      for (int i = 0; i < LANES; i++) lanes.push_back(lane_word(i < 4 || i >= 12 ? 0 : 12, 16, 30'(rng.next())));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, {64'd0, 64'd0, 64'd0, 64'd0});
      values.delete();
      values.push_back(rng.next());
      write_templates(p, 0, values);
      write_one(p, ADDR_LANE, lane_word(0, 16, 30'(rng.next())));
      values.delete();
      for (int e = 0; e < 17; e++) values.push_back(rng.next());
      write_templates(p, 0, values);
      write_one(p, ADDR_LANE, lane_word(0, 16, 30'(rng.next())));
    end
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_LANE, 1);

    phase("spaces: register writes above the register space leave templates alone");
    for (int p = 0; p < PARTITIONS; p++) begin
      write_registers(p, 'h400, {rng.next(), rng.next()});
      write_registers(p, 'h410, {rng.next(), rng.next()});
      read_registers(p, 'h400, 2);
      read_registers(p, ADDR_SLOT, 1);
    end

    phase("spaces: template address wraps at 1024, register address at 2048");
    values.delete();
    for (int e = 0; e < 3; e++) values.push_back(rng.next());
    write_templates(2, 1023, values);
    write_registers(2, 2047, {rng.next(), lane_word(0, 1, 30'(rng.next()))});
    read_registers(2, 2047, 3);
    read_registers(TARGET_TOP, 2047, 2);
    collect();

    phase("spaces: words at pointers 0, 1, 16 and 255");
    traffic_mix(100, 100, 50, 0);
    ptr_low = 0;
    ptr_high = 1;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(100);
    ptr_low = 255;
    ptr_high = 255;
    cycles(60);
    set_traffic(0);
    drain();
    traffic = 0;
    $display("template words checked through the words: %0d", model.templates_seen());
    if (model.templates_seen() < 12) model.fail("template words at the low addresses not seen in the words");
  endtask

  task automatic run_reset();
    int delays [CLUSTERS];
    int length;
    longint released;
    phase("reset: traffic with reads waiting");
    foreach (delays[c]) delays[c] = 1 + rng.below(12);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    load_templates(16);
    traffic_mix(100, 100, 70, 5);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    set_traffic(1);
    collect();
    cycles(60);
    ready_percent = 0;
    read_everything();
    cycles(30 + rng.below(20));

    length = 8 + rng.below(8);
    phase($sformatf("reset: rst_n low for %0d cycles in mid-traffic, a read held on cfg_in", length));
    while (host_queue.size() > (cfg_in_valid && !host_taken ? 1 : 0)) void'(host_queue.pop_back());
    apply_reset(length);

    phase("reset: read and configure from the first cycle after reset");
    ready_percent = 100;
    read_registers(TARGET_TOP, 0, 'h12);
    read_registers(1, 0, 'h30);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    set_traffic(1);
    collect();
    cycles(200);

    phase("reset: templates kept their words through reset");
    $display("template words checked through the words: %0d", model.templates_seen());
    if (model.templates_seen() < 200) model.fail("too few template words seen after reset");

    // Shortest reset in mid-traffic
    // A partition register that only follows the bus valids or the traffic enable (lane_error,
    // traffic_enabled) cannot be seen to miss its reset from the top's ports. The top clears those inputs
    // two edges before the partition's own reset acts, so such a register takes 0 from them anyway.
    phase("reset: REFUSED, counters and a waiting response built up in mid-traffic");
    begin
      logic [63:0] values [$];
      values.push_back(rng.next());
      write_templates(2, ENTRIES, values);
    end
    ready_percent = 0;
    read_everything();
    cycles(40);
    while (host_queue.size() > (cfg_in_valid && !host_taken ? 1 : 0)) void'(host_queue.pop_back());
    if (cfg_out_valid !== 1'b1 || !cfg_in_valid || word_valid_bits() == '0)
      model.flag("reset: no waiting response, waiting word or word sent before the short reset");

    phase("reset: rst_n low for the shortest 8 cycles, outputs at their reset values after it");
    apply_reset(8);
    released = cycle;

    // Check the values after edges r to r + 2, because a word may be taken at edge r + 4 at the earliest
    // The specification gives scan_out no value outside scan shift, so only unknown bits are flagged.
    for (int n = 0; n < 3; n++) begin
      tick();
      if (word_valid_bits() !== '0)
        model.flag($sformatf("cycle %0d: word valid bits %b after reset", released + n, word_valid_bits()));
      if (cfg_out_valid !== 1'b0)
        model.flag($sformatf("cycle %0d: cfg_out_valid %b after reset", released + n, cfg_out_valid));
      if (cfg_in_ready !== 1'b0)
        model.flag($sformatf("cycle %0d: cfg_in_ready %b, %0d edges after rst_n was first sampled high", released + n,
                             cfg_in_ready, n));
      if ($isunknown(scan_out)) model.flag($sformatf("cycle %0d: scan_out %b after reset", released + n, scan_out));
    end

    phase("reset: every register reads its reset value");
    ready_percent = 100;
    read_everything();
    collect();
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    set_traffic(1);
    flush();
    cycles(60);

    length = 8;
    phase("reset: a second reset, with a write waiting in the first cycle");
    flush();
    cycles(4);
    host_hold = 1;
    reset_level = 0;
    cycles(length);
    set_traffic(1);
    reset_level = 1;
    host_hold = 0;
    read_registers(TARGET_TOP, ADDR_CONTROL, 1);
    collect();
    cycles(100);
    set_traffic(0);
    drain();
    traffic = 0;
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    collect();
  endtask

  task automatic run_registers();
    int delays [CLUSTERS];
    phase("registers: every register and counter in the first cycles after reset");
    host_hold = 1;
    reset_level = 0;
    cycles(10);
    read_everything();
    reset_level = 1;
    host_hold = 0;
    collect();

    phase("registers: all ones into every address, then read back");
    begin
      logic [63:0] ones [$];
      for (int n = 0; n < 'h30; n++) ones.push_back('1);
      for (int p = 0; p < PARTITIONS; p++) write_registers(p, 0, ones);
      ones.delete();
      for (int n = 0; n < 'h14; n++) ones.push_back('1);
      write_registers(TARGET_TOP, 0, ones);
    end
    read_everything();
    collect();
    set_traffic(0);

    phase("registers: reserved operations and targets");
    send(header(OP_RESERVED, 0, ADDR_LANE, 2));
    send(header(OP_WRITE, TARGET_TOP, ADDR_CONTROL, 0));
    send(64'd1);
    send(header(OP_READ, 0, 0, 3));
    write_registers(5, 0, {rng.next(), rng.next()});
    write_registers(7, ADDR_CONTROL, {64'd1});
    write_templates(TARGET_TOP, 0, {rng.next(), rng.next()});
    write_templates(6, 0, {rng.next()});
    read_registers(5, 0, 3);
    read_registers(6, ADDR_CONTROL, 2);
    read_registers(7, 'h7ff, 2);
    read_everything();
    collect();

    phase("registers: unmapped addresses");
    write_registers(TARGET_TOP, 'h20, {rng.next(), rng.next()});
    write_registers(0, 'h14, {rng.next(), rng.next(), rng.next()});
    write_registers(3, 'h30, {rng.next()});
    read_registers(TARGET_TOP, 'h0c, 8);
    read_registers(0, 'h14, 12);
    read_registers(3, 'h30, 16);
    read_registers(3, 'h3f0, 32);
    collect();

    phase("registers: counter clear in the cycle of a tag error");
    foreach (delays[c]) delays[c] = 3;
    set_delays(delays);
    write_one(TARGET_TOP, ADDR_DELAY, 64'd3);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      for (int i = 0; i < LANES; i++) lanes.push_back(lane_word(i < 4 ? 0 : 12, 0, '0));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, {64'd1, 64'd15, 64'd15, 64'd15});
    end
    load_templates(1);
    traffic_mix(100, 100, 100, 0);
    ptr_low = 0;
    ptr_high = 0;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(50);
    for (int p = 0; p < PARTITIONS; p++) begin
      write_one(p, ADDR_ERRORS, 64'd0);
      cycles(3 + p);
    end
    flush();
    cycles(6);
    write_one(TARGET_TOP, ADDR_CONTROL, 64'd0);
    write_one(0, ADDR_ERRORS + 1, 64'd0);
    drain();
    traffic = 0;
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, 4);
    collect();
    $display("counters after the clears: %0d %0d %0d %0d", model.counter(0, 0), model.counter(1, 0),
             model.counter(2, 0), model.counter(3, 0));
  endtask

  task automatic run_saturate();
    int delays [CLUSTERS];
    phase("saturate: every lane counts a tag error in every cycle");
    foreach (delays[c]) delays[c] = 1;
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      for (int i = 0; i < LANES; i++) lanes.push_back(lane_word(0, 0, '0));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, {64'd4, 64'd8, 64'd0, 64'd4});
    end
    distinct_tags = 1;
    traffic_mix(100, 100, 50, 0);
    ptr_low = 0;
    ptr_high = 255;
    traffic = 1;
    set_traffic(1);
    flush();
    cycles(65540);
    phase("saturate: read at 65,535, clear one counter");
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    collect();
    write_one(2, ADDR_ERRORS + 7, 64'd0);
    flush();
    cycles(20);
    set_traffic(0);
    drain();
    traffic = 0;
    read_registers(2, ADDR_ERRORS, LANES);
    collect();
    if (model.counter(0, 0) != 16'hffff) model.fail("counter did not saturate");
  endtask

  task automatic run_tags();
    int delays [CLUSTERS];
    phase("tags: lanes of every slot on clusters 0 to 3, reference on cluster 4");
    foreach (delays[c]) delays[c] = 1;
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      logic [63:0] slots [$];
      // Select k = -4s mod 12 puts lane j of local slot s on cluster j
      for (int i = 0; i < LANES; i++)
        lanes.push_back(lane_word((CLUSTERS - 4 * (i / 4)) % CLUSTERS, rng.below(16), 30'(rng.next())));
      // Leave the last slot without a reference, so that it only counts errors
      for (int s = 0; s < 4; s++) slots.push_back(p == 3 && s == 3 ? 64'd15 : 64'd4);
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, slots);
    end
    load_templates(16);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 0;
    set_traffic(1);
    flush();
    cycles(8);

    // Draw three lane tags and a fourth that only the reference carries
    for (int n = 0; n < 4; n++) begin
      bit repeated;
      do begin
        pattern_tag[n] = 6'(rng.next());
        repeated = 0;
        for (int m = 0; m < n; m++) if (pattern_tag[m] == pattern_tag[n]) repeated = 1;
      end while (repeated);
    end

    phase("tags: every valid subset and pattern of three tags, reference off, on each tag or on a fourth");
    pattern_step = 0;
    pattern_end = 16 * 81 * 5;
    while (pattern_step < pattern_end) begin
      tick();
      if (pattern_step % 1296 == 0) $display("cycle %0d: tag case %0d of %0d", cycle, pattern_step, pattern_end);
    end
    cycles(10);

    phase("tags: stop and read the counters");
    set_traffic(0);
    drain();
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    collect();
    $display("errors on lanes 0 to 3 of partition 0: %0d %0d %0d %0d", model.counter(0, 0), model.counter(0, 1),
             model.counter(0, 2), model.counter(0, 3));
  endtask

  // Select for lane i that puts it on cluster c
  function automatic int select_for(int lane, int cluster);
    return ((cluster - lane) % CLUSTERS + CLUSTERS) % CLUSTERS;
  endfunction

  // Read registers and return the values in the order read
  task automatic read_values(int target, int address, int words, output logic [63:0] values [$]);
    collect();
    responses.delete();
    read_registers(target, address, words);
    collect();
    values = responses;
  endtask

  // Check the hold of the last CONTROL data word and of the word after it
  task automatic check_enable(string text);
    longint acts;
    longint ends;
    acts = model.control_taken + 1;
    ends = model.control_refill_end;
    $display("cycle %0d: %s: CONTROL = %0d taken at cycle %0d, acts at %0d, refill ends at %0d, next word taken at %0d",
             cycle, text, model.control_value, model.control_taken, model.control_due, ends, model.control_next);
    if (model.control_next < 0) model.flag($sformatf("%s: no word followed the CONTROL word", text));
    if (model.control_value && ends > acts && model.control_next < ends - 1)
      model.flag($sformatf("%s: word after CONTROL = 1 taken at cycle %0d, during the refill ending at edge %0d", text,
                           model.control_next, ends));
    // Stall no longer than four edges past the refill; the text gives no bound of its own
    if (ends < acts || !model.control_value) ends = acts;
    if (model.control_next > ends + 4)
      model.flag($sformatf("%s: word after the CONTROL word held until cycle %0d", text, model.control_next));
  endtask

  task automatic run_fill_enable();
    int delays [CLUSTERS];
    int references [10] = '{0, 1, 2, 3, 4, 6, 7, 8, 10, 11};
    phase("fill_enable: lanes 0 and 2 of every slot on clusters 5 and 9, traffic stopped");
    foreach (delays[c]) delays[c] = 22;
    delays[5] = 20;
    set_delays(delays);
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'd6);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      logic [63:0] slots [$];
      for (int i = 0; i < LANES; i++) begin
        int cluster;
        case (i % 4)
          0: cluster = 5;
          1: cluster = references[(4 * p + i / 4) % 10];
          2: cluster = 9;
          default: cluster = rng.below(CLUSTERS);
        endcase
        lanes.push_back(lane_word(select_for(i, cluster), rng.below(16), 30'(rng.next())));
      end
      for (int s = 0; s < 4; s++) slots.push_back(64'(references[(4 * p + s) % 10]));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, slots);
    end
    load_templates(16);
    traffic_mix(100, 100, 100, 0);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    flush();
    cycles(40);
    foreach (must_hit[s]) must_hit[s] = 4'b0101;

    phase("fill_enable: DELAY[5] for D = 20, then CONTROL = 1 in the next packet");
    delay_now[5] = 19;
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'd19);
    set_traffic(1);
    read_registers(TARGET_TOP, ADDR_CONTROL, 1);
    checking_hits = 1;
    flush();
    check_enable("D = 20");
    cycles(60);

    phase("fill_enable: DELAY[5] for D = 1, then CONTROL = 1, no hold needed");
    checking_hits = 0;
    set_traffic(0);
    drain();
    latency[5] = 21;
    delay_now[5] = 0;
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'd0);
    set_traffic(1);
    read_registers(TARGET_TOP, ADDR_CONTROL, 1);
    checking_hits = 1;
    flush();
    check_enable("D = 1");
    if (model.control_due != model.control_taken + 1) model.flag("D = 1: CONTROL waited for a refill");
    cycles(60);

    phase("fill_enable: DELAY[5] for D = 20 and DELAY[9] for D = 4, then CONTROL = 1");
    checking_hits = 0;
    set_traffic(0);
    drain();
    latency[5] = 2;
    delay_now[5] = 19;
    latency[9] = 18;
    delay_now[9] = 3;
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'd19);
    write_one(TARGET_TOP, ADDR_DELAY + 9, 64'd3);
    set_traffic(1);
    read_registers(TARGET_TOP, ADDR_CONTROL, 1);
    checking_hits = 1;
    flush();
    check_enable("two delays");
    if (model.control_refill_end != model.refill_end[5])
      model.flag($sformatf("two delays: hold should end with the line of cluster 5 at edge %0d", model.refill_end[5]));
    cycles(60);

    phase("fill_enable: no tag error in any lane after the enables");
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] counts [$];
      read_values(p, ADDR_ERRORS, LANES, counts);
      foreach (counts[i])
        if (counts[i] != 0) model.flag($sformatf("partition %0d lane %0d counted %0d tag errors", p, i, counts[i]));
    end

    phase("fill_enable: DELAY[11] rewritten during traffic, then CONTROL = 0, never held");
    checking_hits = 0;
    write_one(TARGET_TOP, ADDR_DELAY + 11, 64'(delay_now[11]));
    set_traffic(0);
    read_registers(TARGET_TOP, ADDR_CONTROL, 1);
    flush();
    check_enable("stop");
    if (model.control_next + 1 >= model.refill_end[11])
      model.flag($sformatf("stop: word after CONTROL = 0 taken at cycle %0d, held to the refill ending at edge %0d",
                           model.control_next, model.refill_end[11]));
    drain();
    traffic = 0;
  endtask

  task automatic run_sparse_tags();
    int delays [CLUSTERS];
    int lookups;
    int slot_clusters [4][4] = '{'{0, 1, 2, 3}, '{0, 1, 3, 5}, '{0, 1, 2, 3}, '{0, 1, 3, 5}};
    phase("sparse_tags: clusters 2 and 4 one edge late, slot references 1, 4, 2 and none");
    foreach (delays[c]) delays[c] = 2 + rng.below(20);
    set_delays(delays);
    write_one(TARGET_TOP, ADDR_DELAY + 2, 64'(delay_now[2] + 1));
    write_one(TARGET_TOP, ADDR_DELAY + 4, 64'(delay_now[4] + 1));
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      for (int i = 0; i < LANES; i++)
        lanes.push_back(lane_word(select_for(i, slot_clusters[i / 4][i % 4]), rng.below(16), 30'(rng.next())));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, {64'd1, 64'd4, 64'd2, 64'(12 + p)});
    end
    load_templates(16);
    traffic_mix(100, 0, 100, 0);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    flush();
    cycles(40);
    set_traffic(1);
    flush();

    // First lookup on tag 9, then one every sixth cycle
    lookups = 12;
    lookup_gap = 6;
    lookup_from = cycle + 20 + ((9 - (cycle + 20)) % 64 + 64) % 64;
    lookup_until = lookup_from + lookup_gap * lookups;
    foreach (words_sent[s]) words_sent[s] = 0;
    phase($sformatf("sparse_tags: %0d single lookups from cycle %0d, tag %0d first", lookups, lookup_from,
                    lookup_from % 64));
    while (cycle < lookup_until + 80) tick();

    phase("sparse_tags: one word per lookup in slot 0, none in slots 1 and 3");
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] counts [$];
      int expected [LANES];
      if (words_sent[4 * p] != lookups)
        model.flag($sformatf("partition %0d slot 0 sent %0d words for %0d lookups", p, words_sent[4 * p], lookups));
      if (words_sent[4 * p + 1] != 0)
        model.flag($sformatf("partition %0d slot 1 sent %0d words without its reference", p, words_sent[4 * p + 1]));
      // The late reference replies alone in its own cycle and is dispatched with its own tag
      if (words_sent[4 * p + 2] != lookups)
        model.flag($sformatf("partition %0d slot 2 sent %0d words for %0d lookups", p, words_sent[4 * p + 2],
                             lookups));
      if (words_sent[4 * p + 3] != 0)
        model.flag($sformatf("partition %0d slot 3 sent %0d words with SLOT = %0d", p, words_sent[4 * p + 3],
                             12 + p));
      foreach (expected[i]) expected[i] = lookups;
      expected[0] = 0;
      expected[1] = 0;
      expected[3] = 0;
      expected[10] = 0;
      read_values(p, ADDR_ERRORS, LANES, counts);
      $display("partition %0d errors: %p", p, counts);
      foreach (counts[i])
        if (counts[i] != 64'(expected[i]))
          model.flag($sformatf("partition %0d lane %0d counted %0d tag errors, expected %0d", p, i, counts[i],
                               expected[i]));
    end

    phase("sparse_tags: lookups in pairs, back to back");
    lookup_gap = 1;
    for (int n = 0; n < 6; n++) begin
      lookup_from = cycle + 4;
      lookup_until = lookup_from + 2;
      cycles(10);
    end
    lookup_gap = 0;
    traffic = 0;
    cycles(40);
    set_traffic(0);
    drain();
    for (int p = 0; p < PARTITIONS; p++) read_registers(p, ADDR_ERRORS, LANES);
    collect();
  endtask

  // Words of slots 0 and 1 in every partition under continuous traffic
  task automatic check_repeat_words();
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [191:0] seen;
      seen = insn_word[192 * (4 * p) +: 192];
      if (seen[184]) begin
        logic [29:0] data;
        int lookup;
        data = seen[64 + 90 +: 30];
        lookup = int'((data[25:12] - 14'(latency[2])) & 14'd15);
        if (seen[188:185] != 4'b1000 || seen[190:189] != 2'd3 || !seen[191] || data[29:26] != 4'd2)
          model.flag($sformatf("cycle %0d partition %0d slot 0: hits %b winner %0d error %b lane 3 cluster %0d", cycle,
                               p, seen[188:185], seen[190:189], seen[191], data[29:26]));
        else if (seen[63:56] != 8'(lookup))
          model.flag($sformatf("cycle %0d partition %0d slot 0: template entry %0d, lane 3 points at %0d", cycle, p,
                               seen[63:56], lookup));
        for (int j = 0; j < 3; j++)
          if (seen[64 + 30 * j +: 30] != model.default_data[p][j])
            model.flag($sformatf("cycle %0d partition %0d slot 0 lane %0d: data %h, not its default", cycle, p, j,
                                 seen[64 + 30 * j +: 30]));
      end
      seen = insn_word[192 * (4 * p + 1) +: 192];
      if (seen[184]) begin
        if (seen[191] || seen[185] != seen[186] || seen[185] != seen[187])
          model.flag($sformatf("cycle %0d partition %0d slot 1: hits %b error %b on aligned repeat lanes", cycle, p,
                               seen[188:185], seen[191]));
        if (seen[185] && (seen[64 +: 30] != seen[94 +: 30] || seen[64 +: 30] != seen[124 +: 30]))
          model.flag($sformatf("cycle %0d partition %0d slot 1: repeat lanes carry different data", cycle, p));
      end
    end
  endtask

  task automatic run_repeat_lanes();
    int delays [CLUSTERS];
    int slot_clusters [4][4] = '{'{5, 5, 5, 2}, '{7, 7, 7, 8}, '{5, 2, 5, 6}, '{5, 5, 5, 2}};
    int active;
    phase("repeat_lanes: lanes 0 to 2 on cluster 5, lane 3 and the reference on cluster 2, cluster 5 one edge late");
    foreach (delays[c]) delays[c] = 2 + rng.below(16);
    set_delays(delays);
    write_one(TARGET_TOP, ADDR_DELAY + 5, 64'(delay_now[5] + 1));
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      for (int i = 0; i < LANES; i++)
        lanes.push_back(lane_word(select_for(i, slot_clusters[i / 4][i % 4]), rng.below(16), 30'(rng.next())));
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, {64'd2, 64'd8, 64'd6, 64'd5});
    end

    // Template words carry their entry in bits 63:56
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < 4; s++) begin
        logic [63:0] values [$];
        for (int e = 0; e < 16; e++) values.push_back({8'(e), 8'(4 * p + s), 48'(rng.next())});
        write_templates(p, s * ENTRIES, values);
      end
    traffic_mix(100, 100, 100, 0);
    ptr_sweep = 1;
    sweep_entries = 16;
    traffic = 1;
    flush();
    cycles(40);
    set_traffic(1);
    flush();

    phase("repeat_lanes: continuous traffic, every lookup hits");
    active = 0;
    repeat (300) begin
      tick();
      check_repeat_words();
      if (insn_word[184]) active++;
    end

    phase("repeat_lanes: hits at random, repeat lanes hit with their cluster");
    hit_percent = 60;
    repeat (200) tick();
    hit_percent = 100;
    cycles(48);
    repeat (40) begin
      tick();
      check_repeat_words();
      if (insn_word[184]) active++;
    end
    set_traffic(0);
    drain();
    traffic = 0;

    phase("repeat_lanes: errors on lanes 0 to 2, none on lane 3 or the aligned repeats");
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] counts [$];
      read_values(p, ADDR_ERRORS, LANES, counts);
      $display("partition %0d errors: %p", p, counts);
      for (int j = 0; j < 3; j++)
        if (counts[j] < 64'(active) || counts[j] != counts[0])
          model.flag($sformatf("partition %0d lane %0d counted %0d tag errors in %0d words", p, j, counts[j], active));
      if (counts[3] != 0) model.flag($sformatf("partition %0d lane 3 counted %0d tag errors", p, counts[3]));
      for (int i = 4; i < 8; i++)
        if (counts[i] != 0) model.flag($sformatf("partition %0d lane %0d counted %0d tag errors", p, i, counts[i]));
    end
  endtask

  // Words of the slots whose lanes select a misaligned cluster
  task automatic check_stale_words(logic [3:0] late_lanes [4]);
    for (int p = 0; p < PARTITIONS; p++)
      for (int s = 0; s < 4; s++) begin
        logic [191:0] seen;
        seen = insn_word[192 * (4 * p + s) +: 192];
        if (!seen[184]) continue;
        if (!seen[191] || (seen[188:185] & late_lanes[s]) != 0)
          model.flag($sformatf("cycle %0d partition %0d slot %0d: hits %b tag error %b, lanes %b on late clusters",
                               cycle - 1, p, s, seen[188:185], seen[191], late_lanes[s]));
        for (int j = 0; j < 4; j++)
          if (late_lanes[s][j] && seen[64 + 30 * j +: 30] != model.default_data[p][4 * s + j])
            model.flag($sformatf("cycle %0d partition %0d slot %0d lane %0d: data %h of a stale reply", cycle - 1, p, s,
                                 j, seen[64 + 30 * j +: 30]));
      end
  endtask

  task automatic run_unselected_reference();
    int delays [CLUSTERS];
    int late [2];
    int other;
    int slot_clusters [4][4];
    logic [3:0] late_lanes [4];
    phase("unselected_reference: two clusters one edge late, references that no lane selects");
    foreach (delays[c]) delays[c] = 1 + rng.below(30);
    delays[rng.below(CLUSTERS)] = 1;
    set_delays(delays);
    late[0] = rng.below(CLUSTERS);
    do late[1] = rng.below(CLUSTERS); while (late[1] == late[0]);
    do other = rng.below(CLUSTERS); while (other == late[0] || other == late[1]);
    foreach (late[n]) write_one(TARGET_TOP, ADDR_DELAY + late[n], 64'(delay_now[late[n]] + 1));
    $display("late clusters %0d and %0d, aligned lane cluster %0d", late[0], late[1], other);

    // Lay out the slots, -1 for a lane on no cluster
    slot_clusters = '{'{late[0], -1, -1, -1}, '{-1, late[0], -1, late[0]}, '{late[0], late[0], late[0], late[0]},
                      '{late[0], late[1], other, -1}};
    late_lanes = '{4'b0001, 4'b1010, 4'b1111, 4'b0011};
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] lanes [$];
      logic [63:0] slots [$];
      for (int i = 0; i < LANES; i++) begin
        int cluster;
        cluster = slot_clusters[i / 4][i % 4];
        lanes.push_back(lane_word(cluster < 0 ? 14 : select_for(i, cluster), rng.below(16), 30'(rng.next())));
      end
      for (int s = 0; s < 4; s++) begin
        int reference;
        do reference = rng.below(CLUSTERS);
        while (reference == late[0] || reference == late[1] || reference == other);
        slots.push_back(64'(reference));
      end
      write_registers(p, ADDR_LANE, lanes);
      write_registers(p, ADDR_SLOT, slots);
    end
    load_templates(16);
    traffic_mix(100, 100, 50, 0);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    flush();
    cycles(40);
    foreach (words_sent[s]) words_sent[s] = 0;
    set_traffic(1);
    flush();

    phase("unselected_reference: 300 lookups back to back, every late lane a miss with a tag error");
    repeat (300) begin
      tick();
      check_stale_words(late_lanes);
    end
    set_traffic(0);
    drain();
    traffic = 0;

    phase("unselected_reference: every late lane counts every lookup, the aligned lanes none");
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] counts [$];
      read_values(p, ADDR_ERRORS, LANES, counts);
      $display("partition %0d errors: %p", p, counts);
      for (int i = 0; i < LANES; i++) begin
        int expected;
        expected = late_lanes[i / 4][i % 4] ? words_sent[4 * p + i / 4] : 0;
        if (words_sent[4 * p + i / 4] < 300)
          model.flag($sformatf("partition %0d slot %0d sent %0d words", p, i / 4, words_sent[4 * p + i / 4]));
        if (counts[i] != 64'(expected))
          model.flag($sformatf("partition %0d lane %0d counted %0d tag errors, expected %0d", p, i, counts[i],
                               expected));
      end
    end
  endtask

  // Words that are harmless in any framing: as a header a one-word write to an unused top address, as a
  // DELAY data word the delay code in bits 4:0
  function automatic logic [63:0] neutral_word(int code);
    return header(OP_WRITE, TARGET_TOP, 'h020, code);
  endfunction

  task automatic run_config_reset();
    int ready_before;
    int waiting_before;
    phase("config_reset: top register writes back to back, 16 resets");
    for (int n = 0; n < 16; n++) begin
      bit waiting;
      int length;
      longint limit;
      longint low;

      // Finish any packet that the last reset cut, so that the read below is a header
      flush();
      while (model.words_left != 0) begin
        send(neutral_word(0));
        flush();
      end

      // Leave a read response waiting before some of the resets
      waiting = n % 3 == 0;
      if (waiting) begin
        ready_percent = 0;
        read_registers(TARGET_TOP, ADDR_DELAY + rng.below(CLUSTERS), 1);
        flush();
        limit = cycle + 40;
        while (cfg_out_valid !== 1'b1 && cycle < limit) tick();
      end

      // Queue a run of DELAY writes, then drop rst_n in the middle of it
      for (int packet = 0; packet < 4; packet++) begin
        send(header(OP_WRITE, TARGET_TOP, ADDR_DELAY, CLUSTERS - 1));
        for (int c = 0; c < CLUSTERS; c++) send(neutral_word(rng.below(32)));
      end
      cycles(6 + rng.below(10));
      length = 8 + rng.below(5);
      reset_in_high_phase = n % 2;
      phase($sformatf("config_reset: reset %0d, rst_n low for %0d cycles, driven in the %s phase%s", n, length,
                      reset_in_high_phase ? "high" : "low", waiting ? ", a response waiting" : ""));
      reset_level = 0;
      while (model.in_reset == 0) tick();
      low = model.reset_low_edge;

      // Show the outputs at edge s, before the reset reaches them
      if (cycle - 1 == low) begin
        if (cfg_in_ready === 1'b1) ready_before++;
        if (cfg_out_valid === 1'b1) waiting_before++;
        if (waiting && cfg_out_valid !== 1'b1)
          model.flag($sformatf("cycle %0d: no response waiting as rst_n is first sampled low", low));
      end
      else begin
        model.flag($sformatf("cycle %0d: reset found at cycle %0d", cycle - 1, low));
      end
      while (cycle < low + length) begin
        tick();
        if (cfg_in_valid !== 1'b1) model.flag($sformatf("cycle %0d: no word offered during reset", cycle - 1));
      end
      ready_percent = 100;
      reset_level = 1;
      tick();
      reset_in_high_phase = 0;
    end
    flush();
    while (model.words_left != 0) begin
      send(neutral_word(0));
      flush();
    end

    phase("config_reset: read the delays back");
    read_registers(TARGET_TOP, ADDR_DELAY, CLUSTERS);
    collect();
    $display("cfg_in_ready high at %0d and cfg_out_valid high at %0d of 16 edges at which rst_n was first sampled low",
             ready_before, waiting_before);
    if (ready_before < 8 || waiting_before < 5)
      model.flag("too few resets met a ready input or a waiting response");
  endtask

  // Offer every queued word back to back and count the edges at which an offered word was not taken.
  // None of the words may meet a hold: no read, no template write during a drain, no CONTROL = 1 during a
  // refill, and no reset.
  task automatic check_rate(string text);
    int taken;
    int stalls;
    taken = 0;
    stalls = 0;
    while (host_queue.size() != 0) begin
      tick();
      if (cfg_in_valid === 1'b1) begin
        if (in_fire) taken++;
        else stalls++;
      end
    end
    $display("cycle %0d: %s: %0d words taken, %0d edges with a word offered and cfg_in_ready low", cycle, text,
             taken, stalls);
    if (stalls != 0)
      model.flag($sformatf("%s: cfg_in_ready low at %0d of %0d edges with a word offered and nothing to hold it",
                           text, stalls, taken + stalls));
  endtask

  task automatic run_config_rate();
    int delays [CLUSTERS];
    phase("config_rate: traffic stopped, register writes to the top and every partition back to back");
    flush();
    while (cfg_in_ready !== 1'b1) tick();
    foreach (delays[c]) delays[c] = 1 + rng.below(8);
    set_delays(delays);
    for (int p = 0; p < PARTITIONS; p++) configure_lanes(p, LANE_SPAN, 16);
    for (int n = 0; n < 8; n++) write_one(rng.below(PARTITIONS), ADDR_SLOT + rng.below(4), 64'(rng.below(CLUSTERS)));
    write_one(TARGET_TOP, ADDR_REFUSED, 64'd0);
    set_traffic(0);
    check_rate("register writes");

    phase("config_rate: traffic stopped and drained, template packets back to back");
    cycles(8);
    load_templates(16);
    check_rate("template writes");

    phase("config_rate: every line refilled, CONTROL = 1, then lane writes and refused template packets");
    cycles(40);
    traffic_mix(100, 100, 100, 0);
    ptr_low = 0;
    ptr_high = 15;
    traffic = 1;
    set_traffic(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [63:0] values [$];
      configure_lanes(p, LANE_SPAN, 16);
      for (int e = 0; e < 6; e++) values.push_back(rng.next());
      write_templates(p, rng.below(4) * ENTRIES + rng.below(200), values);
    end
    check_rate("writes with traffic running");
    cycles(100);

    phase("config_rate: stop, then read the refused-write count");
    set_traffic(0);
    drain();
    traffic = 0;
    read_registers(TARGET_TOP, ADDR_REFUSED, 1);
    collect();
  endtask

  task automatic finish_run();
    $display("checked %0d words, %0d template fields, %0d read responses; %0d tag errors, %0d off the reference tag",
             model.words_checked, model.templates_checked, model.responses_checked, model.tag_errors,
             model.stale_lanes);
    if (model.failures != 0) $display("BENCH FAIL %0d mismatches", model.failures);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Generator and host settings that each test starts from
  task automatic restore_defaults();
    host_gap_percent = 0;
    ready_percent = 100;
    ready_burst = 1;
    ready_left = 0;
    traffic = 0;
    traffic_mix(100, 100, 50, 0);
    ptr_low = 0;
    ptr_high = 255;
    ptr_sweep = 0;
    sweep_entries = 256;
    distinct_tags = 0;
    pattern_step = 0;
    pattern_end = 0;
    lookup_gap = 0;
    lookup_from = 0;
    lookup_until = 0;
    checking_hits = 0;
    foreach (must_hit[s]) must_hit[s] = '0;
    foreach (words_sent[s]) words_sent[s] = 0;
    foreach (latency[c]) begin
      latency[c] = 0;
      delay_now[c] = 0;
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "delays": run_delays();
      "reads": run_reads();
      "templates": run_templates();
      "lanes": run_lanes();
      "misalign": run_misalign();
      "spaces": run_spaces();
      "reset": run_reset();
      "registers": run_registers();
      "saturate": run_saturate();
      "tags": run_tags();
      "fill_enable": run_fill_enable();
      "sparse_tags": run_sparse_tags();
      "repeat_lanes": run_repeat_lanes();
      "unselected_reference": run_unselected_reference();
      "config_reset": run_config_reset();
      "config_rate": run_config_rate();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Split a comma-separated list of test names
  function automatic void split_names(string text, ref string names [$]);
    int first;
    first = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        names.push_back(text.substr(first, n - 1));
        first = n + 1;
      end
    end
  endfunction

  initial begin
    string names [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 30000;
    if (test_name == "saturate") cycle_limit = 80000;
    split_names(test_name, names);

    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    sample_ps = low_ps / 4;
    $display("test %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    model = new();
    rng = new(seed);
    cycle = 0;
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reset_level = 1'b0;
    reset_in_high_phase = 0;
    first_word_deadline = -1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    host_hold = 0;
    host_taken = 0;
    offered_at = 0;
    control_offered = -1;
    restore_defaults();
    foreach (lookup_valid[n]) lookup_valid[n] = 0;
    measuring = 0;
    measured_cycles = 0;
    measured_words = 0;
    timing_latency = 0;
    worst_latency = 0;

    // Reset at power-up
    if (names[0] != "registers") begin
      phase("reset");
      reset_level = 1'b0;
      cycles(10);
      reset_level = 1'b1;
      cycles(2);
    end

    // Each later test of a list starts from a reset, with the next seed
    foreach (names[n]) begin
      if (n > 0) begin
        collect();
        cycles(10);
        phase($sformatf("reset before %s, seed %0d", names[n], seed + n));
        restore_defaults();
        rng = new(seed + n);
        apply_reset(10);
        cycles(2);
      end
      run_test(names[n]);
    end
    collect();
    cycles(10);
    finish_run();
  end

endmodule
