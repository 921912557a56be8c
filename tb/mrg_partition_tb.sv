// Partition testbench
`timescale 1ps/1ps

module mrg_partition_tb;
  import mrg_ref_pkg::*;
  import mrg_partition_ref_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [11:0]  bus_valid;
  logic [11:0]  bus_hit;
  logic [71:0]  bus_tag;
  logic [95:0]  bus_ptr;
  logic [359:0] bus_data;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [10:0]  cfg_req_addr;
  logic [63:0]  cfg_req_data;
  logic         traffic_enable;
  wire          cfg_rsp_valid;
  wire  [63:0]  cfg_rsp_data;
  wire  [767:0] insn_word;

  mrg_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bus_valid      (bus_valid),
    .bus_hit        (bus_hit),
    .bus_tag        (bus_tag),
    .bus_ptr        (bus_ptr),
    .bus_data       (bus_data),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .traffic_enable (traffic_enable),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .insn_word      (insn_word)
  );

  mrg_partition_ref model;
  random_source     rng;

  // Fields of LANE that read as 0
  localparam logic [63:0] UNUSED_LANE_BITS = 64'hc000_0000_ffff_00f0;

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     low_ps;
  longint cycle;
  longint cycle_limit;

  // Levels that the next edge samples
  bit     reset_level;
  bit     enable_level;

  // Configuration requests
  request_t request_queue [$];
  request_t driven;
  int       request_gap_percent;

  // Bus generator
  bit          traffic;
  int          valid_percent;
  int          lookup_percent;
  int          hit_percent;
  int          corrupt_percent;
  int          tag_choices;
  int          ptr_low;
  int          ptr_high;
  logic [5:0]  lookup_tag;
  bit          all_valid;
  logic [11:0] late_clusters;

  // Tag cases on clusters 0 to 4
  int          pattern_step;
  int          pattern_end;
  logic [5:0]  pattern_tag [3];

  // Responses seen, oldest first
  logic [63:0] responses [$];

  // Words sent by each slot
  int          words_sent [LOCAL_SLOTS];

  event cycle_done;

  // Clock, sampling and the reference model

  initial begin
    #1;
    forever begin
      drive_inputs();
      #(low_ps - 2);
      model.check(cycle - 1, insn_word, cfg_rsp_valid, cfg_rsp_data);
      if (cfg_rsp_valid === 1'b1 && cycle - 1 >= model.compare_from) responses.push_back(cfg_rsp_data);
      for (int s = 0; s < LOCAL_SLOTS; s++) if (insn_word[WORD_BITS * s + 184] === 1'b1) words_sent[s]++;
      #1;
      clk = 1'b1;
      model.step(cycle, rst_n, traffic_enable, bus_valid, bus_hit, bus_tag, bus_ptr, bus_data, driven);
      #(high_ps);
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

  task automatic phase(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  // Inputs for the coming edge
  task automatic drive_inputs();
    rst_n = reset_level;
    traffic_enable = enable_level;
    driven.valid = 1'b0;
    driven.write = 1'(rng.next());
    driven.address = 11'(rng.next());
    driven.data = rng.next();
    if (request_queue.size() != 0 && !rng.chance(request_gap_percent))
      driven = request_queue.pop_front();
    cfg_req_valid = driven.valid;
    cfg_req_write = driven.write;
    cfg_req_addr = driven.address;
    cfg_req_data = driven.data;
    drive_bus();
  endtask

  // Replies to one lookup share a tag unless corrupted. The top never sends a valid reply while the traffic
  // enable is 0, so neither does the bench.
  task automatic drive_bus();
    bit lookup;
    lookup = rng.chance(lookup_percent);
    lookup_tag = lookup_tag + 6'(lookup);
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [5:0] tag;
      tag = lookup_tag;
      if (tag_choices > 0) tag = 6'(rng.below(tag_choices));
      if (late_clusters[c]) tag = lookup_tag - 6'd1;
      if (rng.chance(corrupt_percent)) tag = tag ^ 6'(1 + rng.below(63));
      bus_valid[c] = traffic && enable_level && lookup && (all_valid || rng.chance(valid_percent));
      bus_hit[c] = rng.chance(hit_percent);
      bus_tag[6 * c +: 6] = tag;
      bus_ptr[8 * c +: 8] = 8'(ptr_low + rng.below(ptr_high - ptr_low + 1));
      bus_data[30 * c +: 30] = 30'(rng.next());
    end
    if (pattern_step < pattern_end) drive_pattern();
  endtask

  // One tag case a cycle: the valid lanes, three tags over four clusters, and the reference cluster 4
  task automatic drive_pattern();
    int subset;
    int tags;
    int reference;
    subset = pattern_step % 16;
    tags = (pattern_step / 16) % 81;
    reference = pattern_step / (16 * 81);
    bus_valid = '0;
    bus_hit = 12'(rng.next());
    for (int c = 0; c < 4; c++) begin
      bus_valid[c] = subset[c];
      bus_tag[6 * c +: 6] = pattern_tag[tags % 3];
      tags = tags / 3;
    end
    bus_valid[4] = reference != 0;
    bus_tag[24 +: 6] = pattern_tag[reference == 0 ? rng.below(3) : reference - 1];
    pattern_step++;
  endtask

  // Configuration requests

  task automatic send(bit write, int address, logic [63:0] value);
    request_t item;
    item.valid = 1'b1;
    item.write = write;
    item.address = 11'(address);
    item.data = write ? value : rng.next();
    request_queue.push_back(item);
  endtask

  task automatic write_register(int address, logic [63:0] value);
    send(1, address, value);
  endtask

  task automatic read_register(int address);
    send(0, address, '0);
  endtask

  task automatic write_template(int slot, int entry, logic [63:0] value);
    send(1, TEMPLATE_SPACE + slot * ENTRIES + entry, value);
  endtask

  task automatic read_everything();
    for (int address = 0; address < ADDR_ERRORS + LANES; address++) read_register(address);
  endtask

  // Wait until every request has been sent and answered
  task automatic flush();
    longint limit;
    limit = cycle + 20000;
    while (request_queue.size() != 0 || model.reading()) begin
      tick();
      if (cycle > limit) begin
        model.fail($sformatf("cycle %0d: requests still waiting", cycle));
        finish_run();
      end
    end
  endtask

  // Let every lookup in flight leave the partition
  task automatic drain();
    flush();
    cycles(6);
  endtask

  // Change the enable with no request near the change, because the interface leaves open which captured
  // value a template write next to the change meets
  task automatic set_enable(bit level);
    flush();
    cycles(2);
    enable_level = level;
    cycles(3);
  endtask

  task automatic configure_lanes(int select_limit, int pointer_limit);
    for (int i = 0; i < LANES; i++)
      write_register(ADDR_LANE + i, lane_word(rng.below(select_limit), rng.below(pointer_limit), 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(rng.below(CLUSTERS)));
  endtask

  // Select field that puts a lane on a cluster
  function automatic int select_for(int lane, int cluster);
    return (cluster - lane + 2 * CLUSTERS) % CLUSTERS;
  endfunction

  task automatic load_templates(int entries);
    for (int s = 0; s < LOCAL_SLOTS; s++)
      for (int e = 0; e < entries; e++) write_template(s, e, rng.next());
  endtask

  task automatic traffic_mix(int valid, int lookup, int hit, int corrupt);
    valid_percent = valid;
    lookup_percent = lookup;
    hit_percent = hit;
    corrupt_percent = corrupt;
  endtask

  task automatic clear_counters();
    for (int i = 0; i < LANES; i++) write_register(ADDR_ERRORS + i, rng.next());
  endtask

  // Random requests over the whole address space
  task automatic random_requests(int count, bit templates);
    for (int n = 0; n < count; n++) begin
      int kind;
      kind = rng.below(templates ? 8 : 7);
      case (kind)
        0, 1: write_register(ADDR_LANE + rng.below(LANES),
                             lane_word(rng.below(16), rng.below(256), 30'(rng.next())) | (rng.next() & UNUSED_LANE_BITS));
        2: write_register(ADDR_SLOT + rng.below(LOCAL_SLOTS), rng.chance(80) ? 64'(rng.below(CLUSTERS)) : rng.next());
        3: write_register(ADDR_ERRORS + rng.below(LANES), rng.next());
        4: read_register(rng.below(ADDR_ERRORS + LANES));
        5: read_register(rng.below(2048));
        6: write_register(rng.below(2048) & 'h3ff, rng.next());
        default: write_template(rng.below(LOCAL_SLOTS), rng.below(ENTRIES), rng.next());
      endcase
    end
  endtask

  // Runs

  task automatic run_workload();
    phase("workload: load every template and configure the lanes");
    load_templates(ENTRIES);
    configure_lanes(LANE_SPAN, 256);
    flush();

    phase("workload: sustained traffic on every slot with requests going on");
    traffic_mix(90, 100, 70, 4);
    traffic = 1;
    set_enable(1);
    request_gap_percent = 50;
    for (int round = 0; round < 4; round++) begin
      random_requests(150, 1);
      flush();
      read_everything();
      flush();

      phase($sformatf("workload: stop traffic, rewrite templates, start again (round %0d)", round));
      set_enable(0);
      for (int n = 0; n < 64; n++) write_template(rng.below(LOCAL_SLOTS), rng.below(ENTRIES), rng.next());
      random_requests(40, 1);
      configure_lanes(16, 256);
      set_enable(1);
    end
    cycles(200);
    set_enable(0);
    drain();
    read_everything();
    flush();
  endtask

  task automatic run_templates();
    phase("templates: write every word of every slot");
    load_templates(ENTRIES);
    for (int i = 0; i < LANES; i++) write_register(ADDR_LANE + i, lane_word(0, rng.below(256), 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(4 * s));
    flush();

    phase("templates: sweep the pointers of every slot");
    traffic_mix(100, 100, 80, 0);
    traffic = 1;
    set_enable(1);
    cycles(600);

    phase("templates: writes while traffic runs are dropped");
    request_gap_percent = 30;
    for (int n = 0; n < 200; n++) write_template(rng.below(LOCAL_SLOTS), rng.below(ENTRIES), rng.next());
    flush();
    cycles(300);

    phase("templates: back-to-back stops and template loads");
    for (int round = 0; round < 6; round++) begin
      set_enable(0);
      for (int n = 0; n < 32; n++) write_template(rng.below(LOCAL_SLOTS), rng.below(ENTRIES), rng.next());
      for (int n = 0; n < 8; n++) read_register(TEMPLATE_SPACE + rng.below(TEMPLATE_SPACE));
      set_enable(1);
      cycles(120);
    end
    set_enable(0);
    drain();
    if (model.templates_dropped < 100)
      model.flag($sformatf("only %0d template writes were refused", model.templates_dropped));
  endtask

  task automatic run_registers();
    phase("registers: every address reads its reset value");
    read_everything();
    for (int n = 0; n < 64; n++) read_register(rng.below(2048));
    flush();

    phase("registers: write every register and read it back at once");
    for (int address = 0; address < ADDR_ERRORS + LANES; address++) begin
      write_register(address, rng.next());
      read_register(address);
    end
    flush();

    phase("registers: writes to addresses with no register, and to template words");
    for (int n = 0; n < 128; n++)
      write_register(ADDR_SLOT + LOCAL_SLOTS + rng.below(2048 - ADDR_SLOT - LOCAL_SLOTS), rng.next());
    for (int address = ADDR_SLOT + LOCAL_SLOTS; address < ADDR_ERRORS; address++) write_register(address, '1);
    for (int address = ADDR_ERRORS + LANES; address < 'h40; address++) write_register(address, '1);
    read_everything();
    for (int n = 0; n < 128; n++) read_register(rng.below(2048));
    flush();

    phase("registers: counter clears against tag errors on every lane");
    load_templates(16);
    for (int i = 0; i < LANES; i++) write_register(ADDR_LANE + i, lane_word(0, rng.below(16), 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(11));
    flush();
    traffic_mix(100, 100, 50, 40);
    ptr_high = 15;
    traffic = 1;
    set_enable(1);
    for (int n = 0; n < 300; n++) begin
      if (rng.chance(50)) write_register(ADDR_ERRORS + rng.below(LANES), rng.next());
      else read_register(ADDR_ERRORS + rng.below(LANES));
    end
    flush();

    phase("registers: lane and slot writes in mid-traffic, one request a cycle");
    random_requests(600, 0);
    flush();
    read_everything();
    flush();
    set_enable(0);
    drain();
  endtask

  task automatic run_tags();
    phase("tags: lanes on clusters 0 to 4 with repeats");
    load_templates(ENTRIES);
    for (int i = 0; i < LANES; i++) begin
      int cluster;
      cluster = rng.below(5);
      write_register(ADDR_LANE + i, lane_word(select_for(i, cluster), rng.below(256), 30'(rng.next())));
    end
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(rng.below(5)));
    flush();

    phase("tags: three tags over few clusters");
    traffic_mix(70, 100, 60, 0);
    tag_choices = 3;
    traffic = 1;
    set_enable(1);
    cycles(800);

    phase("tags: every case of valid lanes, tags and reference");
    // Lanes 4s to 4s + 3 select clusters 0 to 3 and slot s names cluster 4, with a repeat in slot 3
    traffic = 0;
    for (int i = 0; i < LANES; i++)
      write_register(ADDR_LANE + i, lane_word(select_for(i, i % 4), rng.below(256), 30'(rng.next())));
    write_register(ADDR_LANE + 13, lane_word(select_for(13, 0), 0, 30'(rng.next())));
    write_register(ADDR_LANE + 15, lane_word(select_for(15, 2), 0, 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(4));
    flush();
    pattern_tag[0] = 6'(rng.next());
    pattern_tag[1] = pattern_tag[0] + 6'd21;
    pattern_tag[2] = pattern_tag[0] + 6'd42;
    pattern_step = 0;
    pattern_end = 16 * 81 * 4;
    while (pattern_step < pattern_end) tick();
    cycles(4);

    phase("tags: slots that name no cluster, lanes that select none");
    tag_choices = 0;
    traffic_mix(80, 90, 60, 10);
    traffic = 1;
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(8 + rng.below(8)));
    for (int i = 0; i < LANES; i++)
      write_register(ADDR_LANE + i, lane_word(rng.below(16), rng.below(256), 30'(rng.next())));
    cycles(300);
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(rng.below(CLUSTERS)));
    cycles(300);
    set_enable(0);
    drain();
    read_everything();
    flush();
    if (model.stale_lanes < 1000 || model.unreferenced < 100 || model.tag_errors < 1000)
      model.flag($sformatf("tag cases too few: %0d off the reference tag, %0d without reference, %0d errors",
                           model.stale_lanes, model.unreferenced, model.tag_errors));
  endtask

  task automatic run_saturate();
    phase("saturate: every lane in error at every edge");
    load_templates(4);
    for (int i = 0; i < LANES; i++) write_register(ADDR_LANE + i, lane_word(0, rng.below(4), 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(12));
    flush();
    traffic_mix(100, 100, 50, 0);
    all_valid = 1;
    ptr_high = 3;
    traffic = 1;
    set_enable(1);
    cycles(65530);
    read_everything();
    flush();
    cycles(40);

    phase("saturate: counters hold at 65,535, a clear restarts one");
    read_everything();
    write_register(ADDR_ERRORS + 5, '0);
    for (int n = 0; n < 4; n++) read_register(ADDR_ERRORS + 5);
    flush();
    set_enable(0);
    drain();
    read_everything();
    flush();
    for (int i = 0; i < LANES; i++)
      if (i != 5 && model.counter(i) != 16'hffff)
        model.flag($sformatf("lane %0d counter %0d, expected to saturate", i, model.counter(i)));
    if (model.saturated == 0) model.flag("no tag error met a saturated counter");
  endtask

  // Check the responses gathered since the list was last emptied
  task automatic expect_counters(string text, bit cleared);
    int nonzero;
    nonzero = 0;
    foreach (responses[n]) if (responses[n] != 0) nonzero++;
    if (cleared && nonzero != 0) model.flag($sformatf("%s: %0d registers not at their reset value", text, nonzero));
    if (!cleared && nonzero == 0) model.flag($sformatf("%s: every register read 0", text));
  endtask

  task automatic run_reset();
    int length;
    int slot;
    int entry;
    logic [63:0] value;

    phase("reset: traffic with tag errors, lane writes and reads going on");
    load_templates(ENTRIES);
    configure_lanes(LANE_SPAN, 256);
    flush();
    traffic_mix(90, 100, 60, 10);
    traffic = 1;
    set_enable(1);
    cycles(100);
    request_gap_percent = 20;
    responses.delete();
    for (int i = 0; i < LANES; i++) read_register(ADDR_ERRORS + i);
    flush();
    expect_counters("reset: counters before reset", 0);
    random_requests(400, 1);
    cycles(30 + rng.below(20));

    // Reset one: bus and a counter read in the first cycle after it
    length = 8 + rng.below(8);
    phase($sformatf("reset: rst_n low for %0d cycles in mid-traffic", length));
    reset_level = 0;
    cycles(length);
    request_queue.delete();
    request_gap_percent = 0;
    reset_level = 1;
    traffic_mix(100, 100, 60, 0);
    all_valid = 1;
    // The request of the release cycle meets the last reset edge and is dropped
    read_register(ADDR_ERRORS + rng.below(LANES));
    tick();

    phase("reset: bus traffic and reads of every register from the first cycle after reset");
    request_queue.delete();
    responses.delete();
    read_register(ADDR_ERRORS + rng.below(LANES));
    read_everything();
    tick();
    if (bus_valid != '1 || traffic_enable !== 1'b1 || cfg_req_valid !== 1'b1)
      model.flag("reset: no bus traffic or request in the first cycle after reset");
    all_valid = 0;
    flush();
    expect_counters("reset: registers after reset", 1);
    cycles(50);

    // Reset two: hold traffic_enable at 1 through reset and drop it in the first cycle after, with a
    // template write in that cycle. The write is taken only if the captured enable was reset to 0.
    phase("reset: traffic enable 1 through reset, dropped in the first cycle after it");
    set_enable(0);
    slot = rng.below(LOCAL_SLOTS);
    entry = rng.below(ENTRIES);
    write_template(slot, entry, rng.next());
    flush();
    set_enable(1);
    cycles(20);
    reset_level = 0;
    cycles(8 + rng.below(4));
    reset_level = 1;
    tick();
    enable_level = 0;
    value = ~model.template_word[slot][entry];
    write_template(slot, entry, value);
    for (int s = 0; s < LOCAL_SLOTS; s++) write_template(s, 0, rng.next());
    flush();
    if (!model.template_known[slot][entry] || model.template_word[slot][entry] !== value)
      model.flag("reset: template write in the first cycle after reset not taken by the model");

    phase("reset: lookups read the template written in the first cycle");
    for (int i = 0; i < LANES; i++) write_register(ADDR_LANE + i, lane_word(0, entry, 30'(rng.next())));
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(s));
    flush();
    traffic_mix(100, 100, 0, 0);
    set_enable(1);
    cycles(20);
    if (model.templates_checked == 0) model.flag("reset: no template checked after reset");

    // Reset three: hold rst_n low for one edge only. A longer reset also clears the lane error flags
    // through the reset valid bits ahead of them, so only a single reset edge shows their own reset.
    phase("reset: every lane in error, then rst_n low for one cycle");
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(12));
    flush();
    cycles(10);
    reset_level = 0;
    tick();
    reset_level = 1;
    tick();
    responses.delete();
    for (int i = 0; i < LANES; i++) read_register(ADDR_ERRORS + i);
    flush();
    traffic = 0;
    drain();
    expect_counters("reset: counters after a one-cycle reset", 1);

    phase("reset: traffic again after the last reset");
    configure_lanes(LANE_SPAN, 256);
    traffic_mix(90, 100, 60, 10);
    traffic = 1;
    flush();
    cycles(100);
    set_enable(0);
    drain();
    read_everything();
    flush();
  endtask

  // Read every ERRORS counter and compare it with the words of the lanes' slots
  task automatic expect_errors(string text, logic [15:0] counting);
    responses.delete();
    for (int i = 0; i < LANES; i++) read_register(ADDR_ERRORS + i);
    flush();
    $display("%s: errors %p, words %p", text, responses, words_sent);
    for (int i = 0; i < LANES; i++) begin
      int expected;
      expected = counting[i] ? words_sent[i / 4] : 0;
      if (words_sent[i / 4] < 200)
        model.flag($sformatf("%s: slot %0d sent %0d words", text, i / 4, words_sent[i / 4]));
      if (responses.size() != LANES || responses[i] != 64'(expected))
        model.flag($sformatf("%s: lane %0d counted %0d tag errors, expected %0d", text, i,
                             responses.size() == LANES ? responses[i] : 64'hx, expected));
    end
  endtask

  task automatic run_unselected_reference();
    int late [2];
    int other;
    int slot_clusters [4][4];
    logic [15:0] late_lanes;
    phase("unselected_reference: two clusters a lookup late, references that no lane selects");
    late[0] = rng.below(CLUSTERS);
    do late[1] = rng.below(CLUSTERS); while (late[1] == late[0]);
    do other = rng.below(CLUSTERS); while (other == late[0] || other == late[1]);
    $display("late clusters %0d and %0d, aligned lane cluster %0d", late[0], late[1], other);
    slot_clusters = '{'{late[0], -1, -1, -1}, '{-1, late[0], -1, late[0]}, '{late[0], late[0], late[0], late[0]},
                      '{late[0], late[1], other, -1}};
    late_lanes = 16'b0011_1111_1010_0001;
    load_templates(16);
    for (int i = 0; i < LANES; i++) begin
      int cluster;
      cluster = slot_clusters[i / 4][i % 4];
      write_register(ADDR_LANE + i, lane_word(cluster < 0 ? 14 : select_for(i, cluster), rng.below(16),
                                              30'(rng.next())));
    end
    for (int s = 0; s < LOCAL_SLOTS; s++) begin
      int reference;
      do reference = rng.below(CLUSTERS);
      while (reference == late[0] || reference == late[1] || reference == other);
      write_register(ADDR_SLOT + s, 64'(reference));
    end
    flush();

    phase("unselected_reference: 300 lookups back to back");
    traffic_mix(100, 100, 50, 0);
    all_valid = 1;
    ptr_high = 15;
    late_clusters[late[0]] = 1'b1;
    late_clusters[late[1]] = 1'b1;
    traffic = 1;
    foreach (words_sent[s]) words_sent[s] = 0;
    set_enable(1);
    cycles(300);
    set_enable(0);
    drain();
    expect_errors("unselected_reference", late_lanes);

    // A late reference sets the tag of its slot, so the lanes of aligned clusters count instead
    phase("unselected_reference: every slot referenced to a late cluster");
    clear_counters();
    for (int s = 0; s < LOCAL_SLOTS; s++) write_register(ADDR_SLOT + s, 64'(late[0]));
    flush();
    foreach (words_sent[s]) words_sent[s] = 0;
    set_enable(1);
    cycles(300);
    set_enable(0);
    drain();
    expect_errors("late reference", 16'b0100_0000_0000_0000);
  endtask

  task automatic finish_run();
    $display("checked %0d words, %0d template fields, %0d read responses", model.words_checked,
             model.templates_checked, model.responses_checked);
    $display("%0d tag errors, %0d off the reference tag, %0d without reference", model.tag_errors, model.stale_lanes,
             model.unreferenced);
    $display("template writes %0d taken, %0d dropped; %0d reset edges", model.templates_written,
             model.templates_dropped, model.reset_edges);
    if (model.failures != 0) $display("BENCH FAIL %0d mismatches", model.failures);
    else $display("BENCH PASS");
    $finish;
  endtask

  task automatic restore_defaults();
    request_gap_percent = 0;
    traffic = 0;
    traffic_mix(100, 100, 50, 0);
    tag_choices = 0;
    ptr_low = 0;
    ptr_high = 255;
    all_valid = 0;
    pattern_step = 0;
    pattern_end = 0;
    late_clusters = '0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "templates": run_templates();
      "registers": run_registers();
      "tags": run_tags();
      "saturate": run_saturate();
      "reset": run_reset();
      "unselected_reference": run_unselected_reference();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 30000;
    if (test_name == "saturate") cycle_limit = 80000;

    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    $display("test %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    model = new();
    rng = new(seed);
    cycle = 0;
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_level = 1'b0;
    enable_level = 1'b0;
    lookup_tag = '0;
    restore_defaults();

    phase("reset");
    cycles(10);
    reset_level = 1'b1;
    cycles(2);

    run_test(test_name);
    flush();
    cycles(10);
    finish_run();
  end

endmodule
