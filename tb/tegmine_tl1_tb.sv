// Self-checking top-level testbench of tegmine_tl1

module tegmine_tl1_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tl1_ref_model_pkg::*;

  // ports of the block
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [36:0]  req_addr;
  logic [5:0]   req_id;
  logic [1:0]   req_type;
  logic         resp_valid;
  logic         resp_ready;
  logic [255:0] resp_data;
  logic [5:0]   resp_id;
  logic         miss_valid;
  logic         miss_ready;
  logic [30:0]  miss_addr;
  logic [4:0]   miss_id;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [4:0]   fill_id;
  logic         fill_beat;
  logic         fault_valid;
  logic         fault_ready;
  logic [1:0]   fault_level;
  logic [7:0]   fault_syndrome;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tegmine_tl1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_type       (req_type),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .resp_id        (resp_id),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fault_valid    (fault_valid),
    .fault_ready    (fault_ready),
    .fault_level    (fault_level),
    .fault_syndrome (fault_syndrome),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int port_errors;

  tl1_port_checker port_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .resp_id        (resp_id),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fault_valid    (fault_valid),
    .fault_ready    (fault_ready),
    .fault_level    (fault_level),
    .fault_syndrome (fault_syndrome),
    .errors         (port_errors)
  );

  // run options
  real period_ns;
  string test_name;
  int unsigned seed;
  longint max_cycles;
  bit verbose;
  bit trace;

  tl1_ref_model model;
  tl1_random random;

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle;
  event cycle_done;
  int failures;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, text);
    if (failures >= 5)
      $fatal(1, "BENCH FAIL %0d failures", failures);
  endfunction

  // requester

  typedef struct {
    bit [1:0] kind;
    logic [36:0] address;
    logic [5:0] id;
    longint not_before;
  } request_item_t;

  request_item_t request_queue[$];
  longint accept_cycles[$];
  longint response_cycles[$];
  longint accepted_total;
  longint responded_total;
  longint first_ready_cycle;

  // global number of each model request, since the model restarts at every reset
  longint model_base;

  // back-pressure: percent of cycles with ready high, and holds set by the tests
  int resp_ready_percent;
  int miss_ready_percent;
  int fault_ready_percent;
  bit resp_hold;
  bit miss_hold;
  bit fault_hold;

  // L2 model

  typedef struct {
    int miss;
    int generation;
    logic [30:0] line;
    logic [4:0] id;
    bit beat;
    longint due;
  } beat_item_t;

  beat_item_t beat_queue[$];
  bit fill_presenting;
  beat_item_t fill_current;
  int generation;
  int l2_round_low;
  int l2_round_high;
  int l2_round_fixed;
  int l2_gap_percent;
  int l2_stray_percent;
  bit l2_hold_all;
  bit l2_keep_across_reset;
  bit l2_held_lines [logic [30:0]];
  int id_beats_owed [32];
  longint id_last_request [32];
  longint reuse_cycles;
  longint reuse_count;
  int line_beats_owed [logic [30:0]];
  int old_beats_owed [32];
  longint old_beat_last;
  int l2_pair_delay;
  longint miss_first_valid;
  longint misses_total;
  longint fills_total;

  // fault monitor

  typedef struct {
    bit [1:0] level;
    logic [7:0] syndrome;
    logic [7:0] care;
    int low;
    int high;
    int seen;
    string what;
  } fault_expect_t;

  typedef struct {
    bit [1:0] level;
    logic [7:0] syndrome;
    longint accepted;
    longint raised;
  } fault_seen_t;

  fault_expect_t fault_expects[$];
  fault_seen_t fault_unmatched[$];
  fault_seen_t fault_log[$];
  longint fault_level3_first;
  longint fault_first;

  logic [255:0] last_status;

  // reset bookkeeping
  bit reset_sampled [4];
  bit reset_applied;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit waiting_first_ready;

  // watchdog
  longint stall_cycles;

  // one edge of the bench: sample, check, then drive the next cycle
  always @(posedge clk) begin
    cycle = cycle + 1;

    reset_sampled[3] = reset_sampled[2];
    reset_sampled[2] = reset_sampled[1];
    reset_sampled[1] = reset_sampled[0];
    reset_sampled[0] = rst_n === 1'b1;
    if (!reset_sampled[0] && reset_sampled[1])
      reset_fall_cycle = cycle;
    if (reset_sampled[0] && !reset_sampled[1]) begin
      reset_rise_cycle = cycle;
      waiting_first_ready = 1;
    end

    // Outputs mean nothing until a reset has reached them.
    if (!reset_sampled[0] && !reset_sampled[1] && !reset_sampled[2] && !reset_sampled[3])
      reset_applied = 1;

    if (reset_applied) begin
      monitor_request();
      monitor_response();
      monitor_miss();
      monitor_fill();
      monitor_fault();
    end

    model.check_unclaimed(cycle);
    drain_model();

    // A reset drops everything in flight once it reaches the ports.
    if (cycle == reset_fall_cycle + 3)
      reset_in_flight();

    watchdog();
    drive();
    -> cycle_done;
  end

  function automatic void monitor_request();
    if (req_ready === 1'b1 && waiting_first_ready && cycle > reset_rise_cycle) begin
      waiting_first_ready = 0;
      first_ready_cycle = cycle;
      if (cycle - reset_rise_cycle > 262)
        fail($sformatf("req_ready rose %0d cycles after the reset ended, more than 262", cycle - reset_rise_cycle));
    end
    if (req_valid && req_ready === 1'b1) begin
      void'(model.accept(req_type, req_addr, req_id, cycle));
      if (trace)
        $display("cycle %0d: request %0d type %0d address %h", cycle, accepted_total, req_type, req_addr);
      accept_cycles.push_back(cycle);
      response_cycles.push_back(-1);
      accepted_total++;
      void'(request_queue.pop_front());
    end
  endfunction

  function automatic void monitor_response();
    longint index;
    if (resp_valid !== 1'b1)
      return;
    model.response_valid(cycle);
    if (resp_ready) begin
      index = model_base + model.next_response;
      if (model.next_response < model.requests.size()) begin
        response_cycles[index] = cycle;
        if (model.requests[model.next_response].kind == KIND_STATUS)
          last_status = resp_data;
      end
      if (trace)
        $display("cycle %0d: response ID %0d", cycle, resp_id);
      model.respond(resp_data, resp_id, cycle);
      responded_total++;
      stall_cycles = 0;
    end
  endfunction

  function automatic void monitor_miss();
    int owed;
    if (miss_valid !== 1'b1)
      return;
    if (miss_first_valid < 0)
      miss_first_valid = cycle;
    if (!miss_ready)
      return;
    if (model.miss_entries > 0 && miss_id >= model.miss_entries)
      fail($sformatf("miss ID %0d, but the block has %0d miss entries", miss_id, model.miss_entries));
    if (id_beats_owed[miss_id] > 0)
      fail($sformatf("miss ID %0d reused while the L2 still owes %0d beats for it", miss_id, id_beats_owed[miss_id]));
    if (old_beats_owed[miss_id] > 0)
      fail($sformatf("miss ID %0d reused while the L2 may still send %0d beats of it from before the reset", miss_id,
                     old_beats_owed[miss_id]));
    owed = line_beats_owed.exists(miss_addr) ? line_beats_owed[miss_addr] : 0;
    if (owed > 0)
      fail($sformatf("second miss request for line %h while the first is outstanding", miss_addr));
    if (trace)
      $display("cycle %0d: miss request line %h ID %0d", cycle, miss_addr, miss_id);
    model.miss_seen(miss_addr, miss_id, miss_first_valid);
    schedule_beats(model.misses.size() - 1, miss_addr, miss_id);
    if (id_last_request[miss_id] >= 0) begin
      reuse_cycles += cycle - id_last_request[miss_id];
      reuse_count++;
    end
    id_last_request[miss_id] = cycle;
    id_beats_owed[miss_id] += 2;
    line_beats_owed[miss_addr] = owed + 2;
    misses_total++;
    miss_first_valid = -1;
  endfunction

  function automatic void schedule_beats(int miss, logic [30:0] line, logic [4:0] id);
    beat_item_t item;
    int other;
    bit last_beat;
    item.miss = miss;
    item.generation = generation;
    item.line = line;
    item.id = id;
    if (l2_pair_delay > 0) begin
      last_beat = random.chance(50);
      item.beat = !last_beat;
      item.due = cycle + l2_pair_delay;
      beat_queue.push_back(item);
      item.beat = last_beat;
      item.due = cycle + l2_pair_delay + 1;
      beat_queue.push_back(item);
    end else if (l2_round_fixed > 0) begin
      last_beat = random.chance(50);
      other = random.range(l2_round_fixed / 2, l2_round_fixed - 1);
      item.beat = last_beat;
      item.due = cycle + l2_round_fixed;
      beat_queue.push_back(item);
      item.beat = !last_beat;
      item.due = cycle + other;
      beat_queue.push_back(item);
    end else begin
      for (int beat = 0; beat < 2; beat++) begin
        item.beat = beat[0];
        item.due = cycle + random.range(l2_round_low, l2_round_high);
        beat_queue.push_back(item);
      end
    end
  endfunction

  function automatic void monitor_fill();
    if (!(fill_valid && fill_ready === 1'b1))
      return;
    fills_total++;
    if (trace)
      $display("cycle %0d: fill beat %0d ID %0d line %h", cycle, fill_current.beat, fill_current.id, fill_current.line);
    if (fill_current.generation == generation && fill_current.miss >= 0) begin
      model.beat_delivered(fill_current.miss, fill_current.beat, cycle);
      id_beats_owed[fill_current.id]--;
      line_beats_owed[fill_current.line]--;
    end else if (fill_current.generation >= 0 && fill_current.generation != generation
                 && old_beats_owed[fill_current.id] > 0) begin
      old_beats_owed[fill_current.id]--;
      old_beat_last = cycle;
    end
    fill_presenting = 0;
  endfunction

  function automatic void monitor_fault();
    fault_seen_t report;
    if (fault_valid !== 1'b1)
      return;
    if (fault_first < 0)
      fault_first = cycle;
    if (fault_level === 2'd3 && fault_level3_first < 0)
      fault_level3_first = cycle;
    if (!fault_ready)
      return;
    report.level = fault_level;
    report.syndrome = fault_syndrome;
    report.accepted = cycle;
    report.raised = fault_level === 2'd3 ? fault_level3_first : fault_first;
    $display("cycle %0d: fault report level %0d syndrome %h", cycle, fault_level, fault_syndrome);
    fault_log.push_back(report);
    if (!match_fault(report))
      fault_unmatched.push_back(report);
    fault_first = -1;
    fault_level3_first = -1;
  endfunction

  function automatic bit match_fault(fault_seen_t report);
    foreach (fault_expects[i])
      if (fault_expects[i].level == report.level && fault_expects[i].seen < fault_expects[i].high
          && ((report.syndrome ^ fault_expects[i].syndrome) & fault_expects[i].care) == 8'h00) begin
        fault_expects[i].seen++;
        return 1;
      end
    return 0;
  endfunction

  function automatic void expect_fault(bit [1:0] level, logic [7:0] syndrome, logic [7:0] care, int low, int high, string what);
    fault_expect_t entry;
    entry = '{level: level, syndrome: syndrome, care: care, low: low, high: high, seen: 0, what: what};
    fault_expects.push_back(entry);
    for (int i = 0; i < fault_unmatched.size(); i++)
      if (match_fault(fault_unmatched[i])) begin
        fault_unmatched.delete(i);
        i--;
      end
  endfunction

  function automatic void drain_model();
    fault_t expected;
    while (model.faults.size() > 0) begin
      expected = model.faults.pop_front();
      // A full queue loses corrected events; an uncorrectable one displaces a corrected one.
      expect_fault(expected.level, expected.syndrome, expected.care, model.loss_possible && expected.level == 1 ? 0 : 1, 1,
                   expected.what);
    end
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    foreach (fault_unmatched[i])
      if (cycle - fault_unmatched[i].accepted > 400)
        fail($sformatf("unexpected fault report at cycle %0d: level %0d syndrome %h",
                       fault_unmatched[i].accepted, fault_unmatched[i].level, fault_unmatched[i].syndrome));
    if (port_errors > 0 && failures == 0)
      fail("port rule broken (see above)");
  endfunction

  function automatic void reset_in_flight();
    model_base = model_base + model.requests.size();
    for (longint i = model_base - model.requests.size() + model.next_response; i < model_base; i++)
      response_cycles[i] = -2;
    model.reset();
    generation++;
    for (int i = 0; i < 32; i++) begin
      id_beats_owed[i] = 0;
      id_last_request[i] = -1;
    end
    line_beats_owed.delete();
    miss_first_valid = -1;
    fault_first = -1;
    fault_level3_first = -1;
    if (!l2_keep_across_reset) begin
      beat_queue.delete();
      fill_presenting = 0;
    end
    if (fill_presenting)
      fill_current.miss = -1;
    foreach (beat_queue[i])
      beat_queue[i].miss = -1;

    // beats that the L2 still sends from before the reset
    for (int i = 0; i < 32; i++)
      old_beats_owed[i] = 0;
    foreach (beat_queue[i])
      if (beat_queue[i].generation >= 0)
        old_beats_owed[beat_queue[i].id]++;
    if (fill_presenting && fill_current.generation >= 0)
      old_beats_owed[fill_current.id]++;
  endfunction

  function automatic void watchdog();
    if (verbose && cycle % 1000 == 0)
      $display("cycle %0d: %0d requests, %0d responses, %0d misses, %0d beats, %0d queued, %0d owed", cycle, accepted_total,
               responded_total, misses_total, fills_total, request_queue.size(), live_beats_owed());
    if (model.pending_responses() > 0 && resp_ready && !resp_hold)
      stall_cycles++;
    else if (model.pending_responses() == 0)
      stall_cycles = 0;
    if (stall_cycles > 5000)
      $fatal(1, "BENCH FAIL watchdog: no response for 5000 cycles with %0d requests outstanding", model.pending_responses());
    if (cycle > max_cycles)
      $fatal(1, "BENCH FAIL watchdog: run passed %0d cycles", max_cycles);
  endfunction

  function automatic bit beat_held(beat_item_t item);
    if (item.generation == generation && item.miss >= 0 && l2_hold_all)
      return 1;
    return l2_held_lines.exists(item.line);
  endfunction

  function automatic void drive();
    int ready [$];
    int pick;
    bit present_request;

    // requester
    present_request = request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1;
    req_valid <= present_request;
    if (present_request) begin
      req_type <= request_queue[0].kind;
      req_addr <= request_queue[0].address;
      req_id <= request_queue[0].id;
    end

    // response, miss and fault ports
    resp_ready <= !resp_hold && random.chance(resp_ready_percent);
    miss_ready <= !miss_hold && random.chance(miss_ready_percent);
    fault_ready <= !fault_hold && random.chance(fault_ready_percent);

    // L2: a beat once shown is held until it is taken
    if (!fill_presenting) begin
      foreach (beat_queue[i])
        if (beat_queue[i].due <= cycle + 1 && !beat_held(beat_queue[i]))
          ready.push_back(i);
      if (ready.size() > 0 && !random.chance(l2_gap_percent)) begin
        pick = ready[random.below(ready.size())];
        fill_current = beat_queue[pick];
        beat_queue.delete(pick);
        fill_presenting = 1;
      end else if (l2_stray_percent > 0 && model.miss_entries > 0 && model.miss_entries < 32
                   && random.chance(l2_stray_percent)) begin
        fill_current.miss = -1;
        fill_current.generation = -1;
        fill_current.line = 31'(random.next64());
        fill_current.id = 5'(random.range(model.miss_entries, 31));
        fill_current.beat = random.chance(50);
        fill_current.due = cycle;
        fill_presenting = 1;
      end
    end
    fill_valid <= fill_presenting;
    if (fill_presenting) begin
      fill_data <= l2_beat(model.seed, fill_current.line, fill_current.beat);
      fill_id <= fill_current.id;
      fill_beat <= fill_current.beat;
    end else begin
      fill_data <= 256'(random.next64());
      fill_id <= 5'(random.next64());
      fill_beat <= random.chance(50);
    end
  endfunction

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic logic [36:0] address(int set, int tag, bit bank);
    logic [24:0] tag_bits;
    tag_bits = 25'(tag) ^ 25'h0A5_5A5A;
    return {tag_bits, 6'(set), bank, 5'(random.next64())};
  endfunction

  function automatic logic [36:0] other_half(logic [36:0] value);
    return {value[36:6], !value[5], 5'(random.next64())};
  endfunction

  // Random draws are made one statement at a time, since simulators may evaluate arguments
  // in any order and the stimulus must be the same in all of them.
  function automatic logic [36:0] any_half(logic [36:0] value);
    bit bank;
    bank = random.chance(50);
    return {value[36:6], bank, 5'(random.next64())};
  endfunction

  function automatic logic [36:0] random_line(int tag_base, int tag_count, bit random_bank = 1);
    int set;
    int tag;
    bit bank;
    set = random.below(SETS);
    tag = tag_base + random.below(tag_count);
    bank = random_bank ? random.chance(50) : 1'b0;
    return address(set, tag, bank);
  endfunction

  function automatic void configure_any(int number_base, int number_count);
    int number;
    number = number_base + random.below(number_count);
    configure(number, 32'(random.next64()));
  endfunction

  function automatic void send(bit [1:0] kind, logic [36:0] value, longint not_before = 0);
    request_item_t item;
    item.kind = kind;
    item.address = value;
    item.id = 6'(random.next64());
    item.not_before = not_before;
    request_queue.push_back(item);
  endfunction

  function automatic void read(logic [36:0] value, longint not_before = 0);
    send(KIND_READ, value, not_before);
  endfunction

  function automatic void configure(int number, logic [31:0] value, longint not_before = 0);
    send(KIND_CONFIG, {5'(number), value}, not_before);
  endfunction

  function automatic void status(longint not_before = 0);
    send(KIND_STATUS, 37'(random.next64()), not_before);
  endfunction

  // the global number that the next request sent will get
  function automatic longint next_request();
    return accepted_total + request_queue.size();
  endfunction

  task automatic wait_responses(int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || model.pending_responses() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still unanswered after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic int live_beats_owed();
    int owed;
    owed = 0;
    for (int i = 0; i < 32; i++)
      owed += id_beats_owed[i];
    return owed;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    wait_responses(limit);
    waited = 0;
    while (live_beats_owed() > 0 || fill_presenting) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail("L2 beats still owed at idle");
        return;
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_misses(longint count, int limit = 5000);
    int waited;
    waited = 0;
    while (misses_total < count) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("miss request %0d did not come within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint number, int limit = 5000);
    int waited;
    waited = 0;
    while (accepted_total <= number) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not taken within %0d cycles", number, limit));
        return;
      end
    end
  endtask

  task automatic wait_request(longint number, int limit = 20000);
    int waited;
    waited = 0;
    while (accepted_total <= number || response_cycles[number] == -1) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d unanswered after %0d cycles", number, limit));
        return;
      end
    end
  endtask

  // Waits for late reports, then holds every expectation to its count and clears them.
  task automatic check_faults(string step, int settle = 40);
    wait_cycles(settle);
    foreach (fault_unmatched[i])
      fail($sformatf("%s: unexpected fault report at cycle %0d: level %0d syndrome %h", step,
                     fault_unmatched[i].accepted, fault_unmatched[i].level, fault_unmatched[i].syndrome));
    foreach (fault_expects[i])
      if (fault_expects[i].seen < fault_expects[i].low || fault_expects[i].seen > fault_expects[i].high)
        fail($sformatf("%s: %s: %0d reports of level %0d syndrome %h, expected %0d to %0d", step, fault_expects[i].what,
                       fault_expects[i].seen, fault_expects[i].level, fault_expects[i].syndrome,
                       fault_expects[i].low, fault_expects[i].high));
    fault_unmatched.delete();
    fault_expects.delete();
    fault_log.delete();
  endtask

  // The copies scrub in lockstep, so the two reports of one error come a few cycles apart.
  function automatic void check_scrub_pair(logic [7:0] syndrome);
    longint taken [2];
    taken[0] = -1;
    taken[1] = -1;
    foreach (fault_log[i])
      if (fault_log[i].level == 1 && fault_log[i].syndrome[6:0] == syndrome[6:0])
        taken[fault_log[i].syndrome[7]] = fault_log[i].accepted;
    if (taken[0] < 0 || taken[1] < 0 || taken[1] - taken[0] > 6 || taken[0] - taken[1] > 6)
      fail($sformatf("scrub reports of syndrome %h from the two copies at cycles %0d and %0d", syndrome[6:0], taken[0],
                     taken[1]));
  endfunction

  // reports taken since the last check_faults, each as {level, syndrome}
  function automatic void check_report_order(string step, logic [9:0] expected [$]);
    string wanted;
    string seen;
    bit differ;
    differ = fault_log.size() != expected.size();
    foreach (expected[i])
      wanted = {wanted, $sformatf(" %0d/%h", expected[i][9:8], expected[i][7:0])};
    foreach (fault_log[i]) begin
      seen = {seen, $sformatf(" %0d/%h", fault_log[i].level, fault_log[i].syndrome)};
      if (i < expected.size() && {fault_log[i].level, fault_log[i].syndrome} !== expected[i])
        differ = 1;
    end
    if (differ)
      fail($sformatf("%s: reports (level/syndrome)%s, expected%s", step, seen, wanted));
  endfunction

  function automatic int count_reports(bit [1:0] level, int copy);
    int count;
    count = 0;
    foreach (fault_log[i])
      if (fault_log[i].level == level && (copy < 0 || fault_log[i].syndrome[7] == copy[0]))
        count++;
    return count;
  endfunction

  // Drives rst_n between edges, since the block takes it asynchronously.
  task automatic apply_reset(int low_cycles);
    @(cycle_done);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    request_queue.delete();
    repeat (low_cycles) @(cycle_done);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    @(cycle_done);
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (waiting_first_ready) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail("req_ready did not rise after reset");
        return;
      end
    end
  endtask

  // reset, then learn MISS_ENTRIES from a status read
  task automatic start(int scrub = -1);
    apply_reset(8);
    if (scrub >= 0)
      configure(REG_SCRUB, 32'(scrub));
    status();
    wait_ready();
    wait_responses();
    if (verbose)
      $display("the block has %0d miss entries", model.miss_entries);
  endtask

  function automatic void l2_timing(int low, int high, int fixed = 0);
    l2_round_low = low;
    l2_round_high = high;
    l2_round_fixed = fixed;
  endfunction

  // Lets a held line's beats go, the given beat first, from the given cycle.
  function automatic void l2_release(logic [30:0] line, int first_beat = -1, longint from = -1, int gap = 3);
    if (from < 0)
      from = cycle + 1;
    if (l2_held_lines.exists(line))
      l2_held_lines.delete(line);
    if (first_beat < 0)
      return;
    foreach (beat_queue[i])
      if (beat_queue[i].line == line && beat_queue[i].generation == generation)
        beat_queue[i].due = from + ((beat_queue[i].beat == first_beat[0]) ? 0 : gap);
  endfunction

  // the model's own view of a set, for tests that need a known victim
  function automatic int way_of(logic [36:0] value);
    int set;
    set = set_of(value);
    if (model.sets[set].unknown || model.sets[set].candidates.size() != 1)
      return -1;
    return model.sets[set].candidates[0].find(tag_of(value));
  endfunction

  function automatic logic [36:0] victim_address(int set, bit bank);
    tl1_candidate state;
    int way;
    if (model.sets[set].unknown || model.sets[set].candidates.size() != 1) begin
      fail($sformatf("test error: the model has no single state for set %0d", set));
      return '0;
    end
    state = model.sets[set].candidates[0];
    way = choose_victim(state.resident, 4'b0000, state.plru);
    if (!state.resident[way]) begin
      fail($sformatf("test error: set %0d has an empty way", set));
      return '0;
    end
    return {state.tag[way], 6'(set), bank, 5'(random.next64())};
  endfunction

  function automatic logic [7:0] tag_syndrome(int copy, logic [36:0] value);
    int way;
    way = way_of(value);
    if (way < 0)
      fail("test error: way of an injected tag unknown");
    return ecc_syndrome(copy, 1, way / 2, way);
  endfunction

  // reads new lines, tags base up, into a set
  task automatic fill_ways(int set, int base, int count);
    for (int t = 0; t < count; t++)
      read(address(set, base + t, random.chance(50)));
    wait_idle();
  endtask

  // Arms an injection while a fill is held, then lets the fill go.  The register write is
  // answered only after the held read, so the fill waits for its transfer and a margin instead.
  task automatic arm_during_fill(logic [36:0] value, int number, logic [31:0] setting, logic [31:0] second = 0);
    logic [30:0] line;
    longint earlier;
    longint written;
    line = line_of(value);
    l2_held_lines[line] = 1;
    earlier = misses_total;
    read(value);
    wait_misses(earlier + 1);
    written = next_request();
    configure(number, setting);
    if (second != 0)
      configure(number, second);
    wait_accepted(next_request() - 1);
    wait_cycles(20);
    l2_release(line, !value[5]);
    wait_idle();
  endtask

  function automatic logic [31:0] data_setting(bit in_main, bit in_checker, int word, int first_bit, int second_bit);
    logic [31:0] setting;
    setting = 32'h8000_0000 | (32'(in_checker) << 29) | (32'(in_main) << 28) | (32'(word) << 24) | 32'(first_bit);
    if (second_bit >= 0)
      setting = setting | 32'h8000 | (32'(second_bit) << 8);
    return setting;
  endfunction

  function automatic logic [31:0] tag_setting(bit in_main, bit in_checker, int first_bit, int second_bit);
    logic [31:0] setting;
    setting = 32'h8000_0000 | (32'(in_checker) << 29) | (32'(in_main) << 28) | 32'(first_bit);
    if (second_bit >= 0)
      setting = setting | 32'h8000 | (32'(second_bit) << 8);
    return setting;
  endfunction

  // The miss that fetches the line reads the other half, so the corrupted half is read later.
  task automatic inject_data(logic [36:0] value, bit in_main, bit in_checker, int word, int first_bit, int second_bit);
    arm_during_fill(other_half(value), REG_DATA_INJECT, data_setting(in_main, in_checker, word, first_bit, second_bit));
  endtask

  task automatic inject_tag(logic [36:0] value, bit in_main, bit in_checker, int first_bit, int second_bit);
    arm_during_fill(value, REG_TAG_INJECT, tag_setting(in_main, in_checker, first_bit, second_bit));
  endtask

  task automatic read_status();
    longint number;
    number = next_request();
    status();
    wait_request(number);
  endtask

  // Runs

  // Sustained hits over a resident working set, then a mixed texture-like phase.
  task automatic test_workload();
    logic [36:0] lines [$];
    longint first;
    longint last;
    longint misses_before;
    int count;
    int pick;
    real rate;

    start();
    l2_timing(20, 48);

    for (int t = 0; t < 4; t++)
      for (int s = 0; s < SETS; s++)
        lines.push_back(address(s, 100 + t, random.chance(50)));
    foreach (lines[i])
      read(lines[i]);
    wait_idle();

    // back-to-back hits, in 2x2 footprints over neighbouring lines
    count = 3000;
    misses_before = misses_total;
    first = next_request();
    pick = 0;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 0)
        pick = random.below(lines.size());
      read({lines[(pick + i % 4 / 2) % lines.size()][36:6], i[0], 5'(random.next64())});
    end
    last = next_request() - 1;
    wait_request(last);
    if (misses_total != misses_before)
      fail("the hit window took miss requests");
    rate = 32.0 * real'(last - first + 1) / real'(response_cycles[last] - response_cycles[first] + 1);
    $display("FIGURE hit_bytes_per_cycle %0.3f", rate);
    if (rate < 31.9)
      fail($sformatf("sustained hit rate %0.3f bytes per cycle, below 31.9", rate));

    // mixed traffic: mostly hits, some new lines, an occasional status read
    for (int i = 0; i < 1500; i++) begin
      if (random.chance(1))
        status();
      else if (random.chance(6))
        read(random_line(200, 64));
      else
        read(any_half(lines[random.below(lines.size())]));
    end
    wait_idle();
    check_faults("workload");
  endtask

  // An uncontended hit is answered in exactly seven cycles; then registers among reads, and the
  // reserved-request count run past its largest value.
  task automatic test_latency();
    logic [36:0] line;
    logic [36:0] lines [$];
    longint number;
    longint latency;
    longint worst;
    int choice;

    start();
    l2_timing(10, 30);
    worst = 0;
    for (int i = 0; i < 6; i++) begin
      line = address(3 + 9 * i, 40 + i, i[0]);
      read(line);
      wait_idle();
      for (int j = 0; j < 3; j++) begin
        wait_cycles(20 + j);
        number = next_request();
        read(j[0] ? other_half(line) : line);
        wait_request(number);
        latency = response_cycles[number] - accept_cycles[number];
        if (latency > worst)
          worst = latency;
        if (latency != 7)
          fail($sformatf("hit latency %0d cycles, expected 7", latency));
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // configuration writes, status reads and reserved requests among reads
    for (int i = 0; i < 24; i++)
      lines.push_back(random_line(60, 3, 0));
    for (int i = 0; i < 600; i++) begin
      choice = random.below(100);
      if (choice < 55)
        read(any_half(lines[random.below(lines.size())]));
      else if (choice < 62)
        configure(REG_SCRUB, random.chance(30) ? 32'(random.below(3)) : 32'(random.next64()));
      else if (choice < 69)
        configure(REG_MASK, 32'(random.next64()));
      else if (choice < 74)
        configure_any(5, 27);
      else if (choice < 88)
        status();
      else
        send(KIND_RESERVED, 37'(random.next64()));
      if (random.chance(10))
        request_queue[request_queue.size() - 1].not_before = cycle + i + random.below(30);
    end
    wait_idle();
    check_faults("registers");

    // the reserved-request count stops at its largest value
    for (int i = model.reserved_count; i < 65540; i++)
      send(KIND_RESERVED, 37'(random.next64()));
    status();
    send(KIND_RESERVED, 37'(random.next64()));
    status();
    wait_idle(80000);
    if (last_status[47:32] !== 16'hFFFF)
      fail($sformatf("reserved requests %0d after 65541, expected 65535", last_status[47:32]));
  endtask

  // Random misses against a 64-cycle L2, beats in any order.
  task automatic test_miss_rate();
    longint start_cycle;
    longint start_misses;
    real rate;
    logic [36:0] recent [$];

    start();
    l2_timing(0, 0, 64);
    for (int i = 0; i < 2000; i++) begin
      if (recent.size() > 0 && random.chance(4))
        read(other_half(recent[random.below(recent.size())]));
      else begin
        recent.push_back(random_line(1000, 4000));
        read(recent[recent.size() - 1]);
        if (recent.size() > 32)
          void'(recent.pop_front());
      end
    end
    wait_cycles(400);
    start_cycle = cycle;
    start_misses = misses_total;
    reuse_cycles = 0;
    reuse_count = 0;
    while (request_queue.size() > 100)
      @(cycle_done);
    rate = real'(misses_total - start_misses) / real'(cycle - start_cycle);
    $display("FIGURE miss_lines_per_cycle %0.4f", rate);
    $display("miss rate: %0d lines in %0d cycles, one every %0.2f cycles, %0d miss entries each reused every %0.1f cycles",
             misses_total - start_misses, cycle - start_cycle, 1.0 / rate, model.miss_entries,
             real'(reuse_cycles) / real'(reuse_count));
    wait_idle();
    check_faults("miss rate");
  endtask

  // Random traffic over five lines a set, with back-pressure everywhere.
  task automatic test_random();
    logic [36:0] lines [$];
    int choice;
    int set;

    start();
    l2_timing(2, 90);
    l2_gap_percent = 10;
    l2_stray_percent = 2;
    resp_ready_percent = 75;
    miss_ready_percent = 80;
    fault_ready_percent = 60;
    for (int i = 0; i < 8; i++) begin
      set = random.below(SETS);
      for (int t = 0; t < 5; t++)
        lines.push_back(address(set, 300 + 8 * i + t, 0));
    end
    for (int i = 0; i < 2500; i++) begin
      choice = random.below(100);
      if (choice < 80)
        read(any_half(lines[random.below(lines.size())]));
      else if (choice < 88)
        read(random_line(400, 16));
      else if (choice < 92)
        status();
      else if (choice < 95)
        begin
          int number;
          number = random.chance(50) ? REG_SCRUB : REG_MASK;
          configure(number, 32'(random.below(4)));
        end
      else if (choice < 97)
        send(KIND_RESERVED, 37'(random.next64()));
      else
        configure_any(5, 27);
      if (random.chance(15))
        request_queue[request_queue.size() - 1].not_before = cycle + i + random.below(20);
    end
    wait_idle();
    resp_ready_percent = 100;
    miss_ready_percent = 100;
    fault_ready_percent = 100;
    l2_stray_percent = 0;
    l2_gap_percent = 0;
    check_faults("random");
  endtask

  // Back-pressure on the response, miss and fault ports.
  task automatic test_backpressure();
    logic [36:0] lines [$];
    logic [36:0] fresh;
    logic [36:0] victim_line;
    longint taken;
    longint number;
    int set;
    int entries;
    int reports;
    int lost;
    logic [36:0] checker_line;
    logic [36:0] main_line;
    logic [36:0] both_line;
    longint when;

    start(0);
    l2_timing(10, 40);
    entries = model.miss_entries;

    // responses held: the block fills up, stops taking requests and loses nothing
    for (int i = 0; i < 32; i++)
      lines.push_back(address(i, 20, 0));
    foreach (lines[i])
      read(lines[i]);
    wait_idle();
    resp_hold = 1;
    taken = accepted_total;
    for (int i = 0; i < 200; i++)
      read(other_half(lines[random.below(lines.size())]));
    wait_cycles(300);
    if (req_ready !== 1'b0)
      fail("req_ready still high with responses held for 300 cycles");
    $display("responses held: %0d requests taken before req_ready fell", accepted_total - taken);
    resp_hold = 0;
    wait_idle();

    // a victim hit behind a nearly full queue, at several fill levels
    for (int extra = -4; extra <= 3; extra++) begin
      set = 44 + extra;
      fill_ways(set, 500, 4);
      victim_line = victim_address(set, 1);
      resp_hold = 1;
      for (int i = 0; i < 2 * entries + extra; i++)
        read(other_half(lines[random.below(lines.size())]));
      read(address(set, 510, 0));
      read(victim_line);
      wait_cycles(120);
      resp_hold = 0;
      wait_idle();
    end

    // miss requests held: hits ahead of the miss still flow, the miss and hits behind it wait
    fresh = address(50, 600, 0);
    miss_hold = 1;
    number = next_request();
    for (int i = 0; i < 6; i++)
      read(lines[i]);
    read(fresh);
    for (int i = 0; i < 6; i++)
      read(lines[10 + i]);
    wait_request(number + 5, 200);
    wait_cycles(100);
    if (response_cycles[number + 6] != -1)
      fail("a miss was answered while its miss request was held");
    miss_hold = 0;
    wait_idle();

    // miss_ready toggling under a stream of misses
    miss_ready_percent = 30;
    for (int i = 0; i < 200; i++)
      read(random.chance(40) ? lines[random.below(lines.size())] : random_line(700, 50, 0));
    wait_idle();
    miss_ready_percent = 100;

    // fault reports held: more events than a copy queues, so some are counted as lost
    fresh = address(9, 800, 0);
    inject_data(fresh, 1, 1, 2, 11, -1);
    check_faults("injection for the held fault port");
    fault_hold = 1;
    model.loss_possible = 1;
    for (int i = 0; i < 8; i++)
      read(fresh);
    wait_responses();
    wait_cycles(200);
    if (fault_valid !== 1'b1)
      fail("no fault report waiting while fault_ready is held low");
    fault_hold = 0;
    wait_cycles(60);
    read_status();
    reports = count_reports(2'd1, 0);
    lost = int'(last_status[199:192]);
    if (reports + lost != 8 || lost < 3)
      fail($sformatf("held fault port: %0d main reports and %0d lost, expected 8 events with at least 3 lost",
                     reports, lost));
    if (count_reports(2'd1, 1) < 4)
      fail($sformatf("held fault port: %0d checker reports, expected at least 4", count_reports(2'd1, 1)));
    model.loss_possible = 0;
    for (int i = 0; i < lost; i++)
      model.add_event(COUNT_LOST, 0, cycle);
    check_faults("held fault port");

    // waiting reports leave by level, then oldest first, whichever copy raised them
    start(0);
    checker_line = address(11, 810, 0);
    main_line = address(12, 810, 0);
    both_line = address(13, 810, 0);
    inject_data(checker_line, 0, 1, 1, 3, -1);
    inject_data(main_line, 1, 0, 2, 4, -1);
    inject_data(both_line, 1, 1, 3, 5, 6);
    check_faults("report order setup");
    // The first report of a step is shown at once and held, so the order is seen in those behind
    // it.  In step 2 the main copy presents its corrected event while the checker's report is
    // held, so that event leaves ahead of the main copy's newer uncorrectable one, and the
    // uncorrectable one still passes the corrected event waiting behind it.
    for (int step = 0; step < 3; step++) begin
      logic [36:0] order_lines [$];
      logic [9:0] order_reports [$];
      case (step)
        0: begin
          order_lines = '{main_line, checker_line, main_line};
          order_reports = '{10'h110, 10'h188, 10'h110};
        end
        1: begin
          order_lines = '{checker_line, main_line, checker_line};
          order_reports = '{10'h188, 10'h110, 10'h188};
        end
        default: begin
          order_lines = '{checker_line, main_line, main_line, both_line};
          order_reports = '{10'h188, 10'h298, 10'h110, 10'h218, 10'h110};
        end
      endcase
      fault_hold = 1;
      foreach (order_lines[i]) begin
        read(order_lines[i]);
        wait_idle();
      end
      fault_hold = 0;
      wait_cycles(30);
      check_report_order($sformatf("report order %0d", step), order_reports);
      check_faults($sformatf("report order %0d", step));
    end

    // The checker runs two cycles behind, so a checker event from one read and a main event
    // from a read d cycles later arrive together at d = 2.  Up to there the main copy's event
    // leaves first, and from d = 3 on the checker's, which is then the older.
    for (int distance = 1; distance <= 4; distance++) begin
      fault_hold = 1;
      read(main_line);
      wait_idle();
      when = cycle + 4;
      read(checker_line, when);
      read(main_line, when + distance);
      wait_idle();
      fault_hold = 0;
      wait_cycles(30);
      if (distance <= 2)
        check_report_order($sformatf("reads %0d cycles apart", distance), '{10'h110, 10'h110, 10'h188});
      else
        check_report_order($sformatf("reads %0d cycles apart", distance), '{10'h110, 10'h188, 10'h110});
      check_faults($sformatf("reads %0d cycles apart", distance));
    end

    // everything at random, no errors
    resp_ready_percent = 40;
    miss_ready_percent = 40;
    fault_ready_percent = 20;
    for (int i = 0; i < 400; i++)
      read(random.chance(70) ? lines[random.below(lines.size())] : random_line(900, 40, 0));
    status();
    wait_idle();
    resp_ready_percent = 100;
    miss_ready_percent = 100;
    fault_ready_percent = 100;
    check_faults("back-pressure");
  endtask

  // Resets alone, during initialization and in mid-traffic, each followed by an access in its first cycle.
  task automatic test_reset();
    logic [36:0] lines [$];
    longint number;
    longint earlier;
    int entries;
    int late;

    // first reset, with a miss waiting for the first cycle of req_ready
    apply_reset(8);
    number = next_request();
    read(address(7, 30, 0));
    status();
    wait_ready();
    wait_responses();
    if (accept_cycles[number] != first_ready_cycle)
      fail($sformatf("first request taken at cycle %0d, req_ready rose at %0d", accept_cycles[number], first_ready_cycle));
    entries = model.miss_entries;
    l2_timing(5, 60);

    // scrub every idle cycle straight after reset: no report from the initialized macros
    apply_reset(4);
    number = next_request();
    configure(REG_SCRUB, 1);
    wait_ready();
    wait_responses();
    if (accept_cycles[number] != first_ready_cycle)
      fail("scrub interval write not taken in the first cycle of req_ready");
    wait_cycles(600);
    for (int i = 0; i < 64; i++)
      read(address(i, 31, i[0]));
    status();
    wait_idle();
    check_faults("scrub after reset");

    // reset alone, then a miss in the first cycle
    wait_cycles(50);
    apply_reset(3);
    number = next_request();
    read(address(7, 30, 1));
    wait_ready();
    wait_responses();
    if (accept_cycles[number] != first_ready_cycle)
      fail("read after an idle reset not taken in the first cycle of req_ready");

    // reset again during the initialization
    wait_cycles(20);
    apply_reset(5);
    wait_cycles(100);
    apply_reset(2);
    number = next_request();
    read(address(8, 30, 0));
    wait_ready();
    wait_responses();
    if (accept_cycles[number] != first_ready_cycle)
      fail("read after a reset during initialization not taken in the first cycle of req_ready");

    // mid-traffic: every miss entry outstanding, the L2 holding beats across the reset
    for (int i = 0; i < 16; i++)
      lines.push_back(address(i, 32, 0));
    foreach (lines[i])
      read(lines[i]);
    wait_idle();
    l2_hold_all = 1;
    l2_keep_across_reset = 1;
    resp_ready_percent = 70;
    earlier = misses_total;
    for (int i = 0; i < entries + 8; i++) begin
      read(address(i % SETS, 33 + i / SETS, 1));
      read(lines[i % 16]);
    end
    wait_misses(earlier + entries);
    wait_cycles(10);
    if (live_beats_owed() != 2 * entries)
      fail($sformatf("%0d beats owed before the mid-traffic reset, expected %0d", live_beats_owed(), 2 * entries));
    apply_reset(6);

    // Murphi counterexamples messages_no_drain and messages_no_drain_data: the held beats
    // arrive during the initialization, three in its first cycles and a beat of ID 0 in the
    // last cycle the L2 is allowed, and the IDs are used again at once.  Any miss request
    // with an ID that the L2 may still answer from before the reset fails.
    l2_hold_all = 0;
    late = -1;
    foreach (beat_queue[i]) begin
      beat_queue[i].due = reset_rise_cycle + (i < 3 ? 1 : random.range(4, 200));
      if (beat_queue[i].id == 0)
        late = i;
    end
    if (late < 0)
      fail("test error: no beat of ID 0 held across the reset");
    else
      beat_queue[late].due = reset_rise_cycle + 256;
    old_beat_last = -1;
    number = next_request();
    read(address(9, 33, 0));
    for (int i = 0; i < 2 * entries; i++)
      read(address((10 + i) % SETS, 34, i[0]));
    wait_ready();
    if (beat_queue.size() > 0 || fill_presenting || old_beat_last != reset_rise_cycle + 256)
      fail($sformatf("test error: held beats not delivered during the initialization, the last at cycle %0d",
                     old_beat_last));
    l2_keep_across_reset = 0;

    // Murphi counterexample messages_stray_beat: besides the old beats above, which no entry
    // waits for during the initialization, a beat of ID 0 lands before the first miss after it
    fill_current = '{miss: -1, generation: -1, line: 31'(random.next64()), id: 5'd0, beat: 1'b0, due: cycle};
    fill_presenting = 1;
    wait_idle();
    resp_ready_percent = 100;
    if (accept_cycles[number] != first_ready_cycle)
      fail("miss after the mid-traffic reset not taken in the first cycle of req_ready");
    status();
    wait_idle();

    // beats for free entries are dropped, whatever their ID
    for (int i = 0; i < entries; i++) begin
      fill_current.miss = -1;
      fill_current.generation = -1;
      fill_current.line = 31'(random.next64());
      fill_current.id = 5'(i);
      fill_current.beat = i[0];
      fill_presenting = 1;
      @(cycle_done);
      while (fill_presenting)
        @(cycle_done);
    end

    // the lines those entries filled last are unchanged
    for (int i = 0; i < 2 * entries; i++) begin
      read(address((10 + i) % SETS, 34, 0));
      read(address((10 + i) % SETS, 34, 1));
    end
    for (int i = 0; i < entries; i++)
      read(address(20 + i % 40, 36, i[0]));
    wait_idle();

    // a reset with every entry outstanding, the L2 dropping its beats: every entry is free again
    l2_hold_all = 1;
    for (int i = 0; i < entries; i++)
      read(address(i % SETS, 37, 0));
    wait_misses(misses_total + entries);
    apply_reset(3);
    l2_hold_all = 0;
    wait_ready();
    l2_hold_all = 1;
    earlier = misses_total;
    for (int i = 0; i < entries; i++)
      read(address(i % SETS, 38, 0));
    wait_misses(earlier + entries);
    wait_cycles(10);
    if (live_beats_owed() != 2 * entries)
      fail("not every miss entry could be used after a reset that dropped the L2's beats");
    l2_hold_all = 0;
    wait_idle();
    check_faults("reset");
  endtask

  // Error injection into the data banks: each copy alone and both, masks and the scrubber.
  task automatic test_ecc_data();
    logic [36:0] line;
    longint earlier;

    start(0);
    l2_timing(6, 30);

    // a corrected error in one copy is reported for that copy alone, never as a mismatch
    line = address(1, 50, 0);
    inject_data(line, 1, 0, 1, 5, -1);
    read(line);
    wait_idle();
    check_faults("corrected data error in the main copy");
    line = address(2, 50, 1);
    inject_data(line, 0, 1, 3, 70, -1);
    read(line);
    read(line);
    wait_idle();
    check_faults("corrected data error in the checker copy");
    line = address(3, 50, 0);
    inject_data(line, 1, 1, 0, 63, -1);
    read(line);
    status();
    wait_idle();
    check_faults("corrected data error in both copies");

    // uncorrectable in both copies: word returned as read, line refetched
    line = address(4, 50, 1);
    inject_data(line, 1, 1, 2, 7, 40);
    earlier = misses_total;
    read(line);
    wait_idle();
    read(line);
    wait_idle();
    if (misses_total != earlier + 1)
      fail("line with an uncorrectable data error was not refetched");
    line = address(5, 50, 0);
    inject_data(line, 1, 1, 0, 64, 71);
    read(line);
    wait_idle();
    read(line);
    status();
    wait_idle();
    check_faults("uncorrectable data errors in both copies");

    // fault mask: events counted, reports removed
    configure(REG_MASK, 1);
    line = address(6, 50, 0);
    inject_data(line, 1, 1, 1, 3, -1);
    read(line);
    wait_idle();
    configure(REG_MASK, 2);
    line = address(7, 50, 1);
    inject_data(line, 1, 1, 3, 2, 9);
    read(line);
    wait_idle();
    configure(REG_MASK, 0);
    status();
    wait_idle();
    check_faults("masked reports");

    // disarming and replacing an armed injection
    line = address(8, 50, 0);
    arm_during_fill(other_half(line), REG_DATA_INJECT, data_setting(1, 1, 1, 4, -1), 32'h1100_0004);
    read(line);
    wait_idle();
    line = address(9, 50, 0);
    arm_during_fill(other_half(line), REG_DATA_INJECT, data_setting(1, 1, 1, 4, -1), data_setting(1, 0, 2, 12, -1));
    read(line);
    status();
    wait_idle();
    check_faults("disarm and replace");

    // every bit of both bit fields: two flips one field bit apart, each way round
    for (int k = 0; k < 7; k++)
      for (int order = 0; order < 2; order++) begin
        line = address(13 + 2 * k + order, 51, order[0]);
        inject_data(line, 1, 1, k % 4, order ? (1 << k) : 0, order ? 0 : (1 << k));
        read(line);
        wait_idle();
      end
    read_status();
    check_faults("injection bit fields");

    // A read answered from an uncorrectable half while the other half is still on its way: the
    // line must still be invalid once the second beat lands, and a reset must not leave it so.
    for (int variant = 0; variant < 2; variant++) begin
      line = address(40 + variant, 52, variant[0]);
      l2_held_lines[line_of(line)] = 1;
      earlier = misses_total;
      read(line);
      wait_misses(earlier + 1);
      configure(REG_DATA_INJECT, data_setting(1, 1, 1, 9, 10));
      wait_accepted(next_request() - 1);
      wait_cycles(20);
      l2_release(line_of(line), line[5], cycle + 1, variant ? 200 : 40);
      if (variant == 0) begin
        wait_idle();
        earlier = misses_total;
        read(line);
        wait_idle();
        if (misses_total != earlier + 1)
          fail("line answered from an uncorrectable half was not refetched");
        // the refetch reuses the miss entry, which must not stay marked
        read(other_half(line));
        wait_idle();
        if (misses_total != earlier + 1)
          fail("line refetched after an uncorrectable half did not hit");
        check_faults("uncorrectable half answered early");
      end else begin
        wait_cycles(25);
        check_faults("uncorrectable half before a reset");
        apply_reset(4);
        configure(REG_SCRUB, 0);
        for (int i = 0; i < 2 * model.miss_entries; i++)
          read(address(i % SETS, 53 + i / SETS, 0));
        wait_ready();
        wait_idle();
        for (int i = 0; i < 2 * model.miss_entries; i++)
          read(address(i % SETS, 53 + i / SETS, 1));
        wait_idle();
        check_faults("lines after a reset during an uncorrectable fill");
      end
    end

    // an uncorrectable error in one copy: level 2 from that copy, then a mismatch
    line = address(10, 50, 0);
    inject_data(line, 1, 0, 2, 1, 2);
    read(line);
    wait_idle();
    check_faults("uncorrectable data error in the main copy");
    start(0);
    line = address(11, 50, 1);
    inject_data(line, 0, 1, 1, 30, 31);
    read(line);
    wait_idle();
    check_faults("uncorrectable data error in the checker copy");

    // the scrubber finds and rewrites a corrected error
    start(0);
    line = address(12, 50, 1);
    inject_data(line, 1, 1, 2, 17, -1);
    check_faults("scrub setup");
    expect_fault(2'd1, ecc_syndrome(0, 0, 1, 2), 8'hFF, 1, 1, "scrub of the main copy");
    expect_fault(2'd1, ecc_syndrome(1, 0, 1, 2), 8'hFF, 1, 1, "scrub of the checker copy");
    earlier = cycle;
    configure(REG_SCRUB, 1);
    wait_cycles(1400);
    configure(REG_SCRUB, 0);
    wait_idle();
    model.add_event(COUNT_DATA_CORRECTED, earlier, cycle);
    model.clear_data_error(0, line_of(line), 1);
    model.clear_data_error(1, line_of(line), 1);
    check_scrub_pair(ecc_syndrome(0, 0, 1, 2));
    check_faults("scrub");
    read(line);
    status();
    wait_idle();
    check_faults("read after scrub");
  endtask

  // Error injection into the tags, and two uncorrectable events lined up.
  task automatic test_ecc_tag();
    logic [36:0] line;
    logic [36:0] data_line;
    logic [7:0] syndrome [2];
    longint earlier;
    longint when;
    int reports;
    int lost;
    int lost_before;

    start(0);
    l2_timing(6, 30);

    // a corrected tag error in one copy: the read still hits, level 1, no mismatch
    fill_ways(20, 60, 2);
    line = address(20, 70, 0);
    inject_tag(line, 1, 0, 7, -1);
    earlier = misses_total;
    read(other_half(line));
    wait_idle();
    if (misses_total != earlier)
      fail("read of a line with a corrected tag error in the main copy did not hit");
    check_faults("corrected tag error in the main copy");

    line = address(21, 70, 0);
    inject_tag(line, 0, 1, 26, -1);
    earlier = misses_total;
    read(line);
    read(other_half(line));
    wait_idle();
    if (misses_total != earlier)
      fail("read of a line with a corrected tag error in the checker copy did not hit");
    check_faults("corrected tag error in the checker copy");

    // uncorrectable in both, in the last way of a full set: the way misses and is refilled
    fill_ways(22, 60, 3);
    line = address(22, 64, 0);
    inject_tag(line, 1, 1, 3, 20);
    earlier = misses_total;
    read(line);
    wait_idle();
    if (misses_total != earlier + 1)
      fail("read of a line with an uncorrectable tag error did not miss");
    read(line);
    status();
    wait_idle();
    check_faults("uncorrectable tag error in both copies");

    // the scrubber finds and rewrites every corrected tag error left so far, this one too
    line = address(23, 70, 1);
    inject_tag(line, 1, 1, 12, -1);
    check_faults("tag scrub setup");
    earlier = cycle;
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < SETS; s++)
        if (model.tag_errors[c][s].active && $countones(model.tag_errors[c][s].mask) == 1) begin
          expect_fault(2'd1, ecc_syndrome(c, 1, model.tag_errors[c][s].way / 2, model.tag_errors[c][s].way), 8'hFF, 1, 1,
                       $sformatf("tag scrub of set %0d in copy %0d", s, c));
          if (c == COPY_MAIN)
            model.add_event(COUNT_TAG_CORRECTED, earlier, earlier + 2000);
          model.clear_tag_error(c, s);
        end
    configure(REG_SCRUB, 2);
    wait_cycles(2000);
    configure(REG_SCRUB, 0);
    wait_idle();
    check_scrub_pair(tag_syndrome(0, line));
    check_faults("tag scrub");
    read(line);
    status();
    wait_idle();
    check_faults("read after tag scrub");

    // two uncorrectable events lined up: two reports, or one and a lost count
    for (int offset = 0; offset < 8; offset++) begin
      data_line = address(30 + offset, 80, 0);
      line = address(40 + offset, 80, 0);
      inject_data(data_line, 1, 1, 1, 8, 9);
      inject_tag(line, 1, 1, 1, 2);
      read_status();
      lost_before = int'(last_status[199:192]);
      check_faults("line-up setup");
      model.loss_possible = 1;
      when = cycle + 4;
      read(data_line, when);
      read(line, when + offset);
      wait_idle();
      read_status();
      lost = int'(last_status[199:192]) - lost_before;
      reports = count_reports(2'd2, 0);
      if (reports + lost != 2)
        fail($sformatf("uncorrectable events %0d cycles apart: %0d main reports and %0d lost", offset, reports, lost));
      if (count_reports(2'd2, 1) < 1 || count_reports(2'd2, 1) > 2)
        fail($sformatf("uncorrectable events %0d cycles apart: %0d checker reports", offset, count_reports(2'd2, 1)));
      model.loss_possible = 0;
      for (int i = 0; i < lost; i++)
        model.add_event(COUNT_LOST, 0, cycle);
      check_faults("line-up");
    end

    // every bit of both tag bit fields: two flips one field bit apart, each way round
    for (int k = 0; k < 5; k++)
      for (int order = 0; order < 2; order++) begin
        line = address(48 + 2 * k + order, 85, 0);
        inject_tag(line, 1, 1, order ? (1 << k) : 0, order ? 0 : (1 << k));
        earlier = misses_total;
        read(line);
        wait_idle();
        if (misses_total != earlier + 1)
          fail($sformatf("tag error on bits %0d and %0d did not make the way miss", order ? (1 << k) : 0, order ? 0 : (1 << k)));
      end
    read_status();
    check_faults("tag injection bit fields");

    // uncorrectable tag error in one copy: level 2 and a mismatch
    fill_ways(24, 60, 3);
    line = address(24, 65, 0);
    inject_tag(line, 1, 0, 0, 31);
    read(line);
    wait_idle();
    check_faults("uncorrectable tag error in the main copy");
  endtask

  // Comparator injection on every group without a reset, a mismatch over a waiting report, and
  // the re-arm after real mismatches.
  task automatic test_lockstep();
    logic [36:0] lines [$];
    logic [36:0] line;
    longint number;
    longint earlier;
    longint flagged;
    int bit_number;
    longint worst;
    int group;
    int order [$];

    start(0);
    l2_timing(6, 30);
    for (int i = 0; i < 16; i++)
      lines.push_back(address(i, 90, 0));
    foreach (lines[i])
      read(lines[i]);
    wait_idle();

    // Only hits run here, so no miss request is valid when group 5 is inverted.  Its bit
    // numbers are 36 and above, which only the modulo brings into the group.
    worst = 0;
    order = '{3, 2, 5, 1, 0, 4, 6, 5, 3};
    foreach (order[i]) begin
      group = order[i];
      for (int j = 0; j < 5; j++)
        read(lines[random.below(16)]);
      number = next_request();
      earlier = misses_total;
      bit_number = group == 5 ? 36 + random.below(220) : random.below(256);
      configure(REG_COMPARE_INJECT, (32'(group) << 8) | 32'(bit_number));
      for (int j = 0; j < 5; j++)
        read(lines[random.below(16)]);
      expect_fault(2'd3, 8'(1 << group), 8'hFF, 1, 1, $sformatf("comparator injection on group %0d", group));
      wait_request(number);
      if (misses_total != earlier || miss_valid === 1'b1)
        fail("test error: a miss request near a comparator injection");
      wait_cycles(10);
      foreach (fault_log[k])
        if (fault_log[k].level == 3) begin
          flagged = fault_log[k].raised - (response_cycles[number] + 2);
          $display("comparator injection on group %0d: flagged %0d cycles after the checker's response", group, flagged);
          if (flagged > worst)
            worst = flagged;
          if (flagged > 3 || flagged < 1)
            fail($sformatf("mismatch flagged %0d cycles after the checker's response", flagged));
        end
      wait_idle();
      check_faults($sformatf("comparator injection %0d", i));
      wait_cycles(100);
    end
    $display("FIGURE mismatch_flag_cycles %0d", worst);

    // a second injection before the report is taken does not re-arm
    fault_hold = 1;
    configure(REG_COMPARE_INJECT, 32'h0100);
    wait_idle();
    configure(REG_COMPARE_INJECT, 32'h0300);
    wait_idle();
    expect_fault(2'd3, 8'h02, 8'hFF, 1, 1, "first of two injections without a taken report");
    fault_hold = 0;
    check_faults("injection while the report waits");
    configure(REG_COMPARE_INJECT, 32'h0207);
    expect_fault(2'd3, 8'h04, 8'hFF, 1, 1, "injection after the report was taken");
    wait_idle();
    check_faults("injection after re-arm");

    // a mismatch while corrected-error reports wait goes first
    line = address(30, 91, 0);
    inject_data(line, 1, 1, 1, 1, -1);
    check_faults("mismatch over a waiting report, setup");
    fault_hold = 1;
    read(line);
    wait_idle();
    if (!(fault_valid === 1'b1 && fault_level === 2'd1))
      fail("no level 1 report waiting at the held fault port");
    configure(REG_COMPARE_INJECT, 32'h0305);
    expect_fault(2'd3, 8'h08, 8'hFF, 1, 1, "injection over a waiting report");
    wait_idle();
    if (!(fault_valid === 1'b1 && fault_level === 2'd3))
      fail("the waiting report was not raised to level 3");
    fault_hold = 0;
    wait_cycles(20);
    if (fault_log.size() == 0 || fault_log[0].level != 3)
      fail("the mismatch was not the first report taken");
    check_faults("mismatch over a waiting report");

    // group 7 inverts nothing, also when it replaces an earlier target
    configure(REG_COMPARE_INJECT, 32'h0300 | 32'(random.below(256)));
    configure(REG_COMPARE_INJECT, 32'h0700 | 32'(random.below(256)));
    wait_idle();
    check_faults("group 7 in place of group 3");

    // A real mismatch is reported and the next one is not, until a group 7 write re-arms the flag.
    // Each mismatch is an uncorrectable word in the main copy alone, in a set never read again.
    for (int k = 0; k < 3; k++) begin
      line = address(40 + k, 92, 0);
      inject_data(line, 1, 0, k, 3, 9);
      check_faults($sformatf("real mismatch %0d, setup", k));
      read(line);
      wait_idle();
      if (k == 1)
        foreach (fault_expects[i])
          if (fault_expects[i].level == 3) begin
            fault_expects[i].low = 0;
            fault_expects[i].high = 0;
            fault_expects[i].what = "mismatch after an unreported one, without a re-arm";
          end
      check_faults($sformatf("real mismatch %0d", k));
      if (k == 1) begin
        configure(REG_COMPARE_INJECT, 32'h0700 | 32'(random.below(256)));
        wait_idle();
        check_faults("group 7 re-arm");
      end
    end
  endtask

  // One test for each finding of the design reviews.
  task automatic test_directed();
    logic [36:0] lines [$];
    logic [36:0] line;
    logic [36:0] victim_line;
    logic [36:0] fresh;
    logic [36:0] blocker;
    longint number;
    longint earlier;
    longint when;
    int entries;
    int set;
    int fillers;
    string delays;

    start();
    l2_timing(8, 40);
    entries = model.miss_entries;

    // O1: the victim line read one cycle, then thirty cycles, after the miss that evicts it
    for (int delay = 0; delay < 2; delay++)
      for (int s = 0; s < 3; s++) begin
        set = 10 * delay + s;
        fill_ways(set, 100, 4);
        victim_line = victim_address(set, s % 2);
        fresh = address(set, 110, 0);
        l2_held_lines[line_of(fresh)] = 1;
        number = next_request();
        read(fresh);
        read(victim_line, delay ? cycle + 32 : 0);
        wait_accepted(number + 1);
        wait_cycles(delay ? 4 : 12);
        l2_release(line_of(fresh), s % 2);
        wait_idle();
        if (accept_cycles[number + 1] - accept_cycles[number] != (delay ? 30 : 1))
          fail($sformatf("victim-line read taken %0d cycles after the evicting miss",
                         accept_cycles[number + 1] - accept_cycles[number]));
      end

    // O1: random reads over five lines a set
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 5; t++)
        lines.push_back(address(30 + s, 120 + t, 0));
    for (int i = 0; i < 300; i++)
      read(random.chance(50) ? lines[random.below(lines.size())] : other_half(lines[random.below(lines.size())]));
    wait_idle();

    // O3: one more cold miss than there are entries, back to back
    for (int i = 0; i < entries + 1; i++)
      read(address(i, 130, 0));
    wait_idle();

    // O3: five misses to one set, then the same five again
    for (int t = 0; t < 5; t++)
      read(address(45, 140 + t, t[0]));
    wait_idle();
    for (int t = 0; t < 5; t++)
      read(address(45, 140 + t, t[0]));
    wait_idle();

    // O4: both halves of a cold line in consecutive cycles, and one request apart
    for (int s = 0; s < 4; s++) begin
      earlier = misses_total;
      line = address(50 + s, 150, 0);
      read(line);
      if (s >= 2)
        read(address(0, 130, 0));
      read(other_half(line));
      wait_idle();
      if (misses_total != earlier + 1)
        fail($sformatf("cold-line pair took %0d miss requests", misses_total - earlier));
    end

    // Second review, case 2: a lookup held at compare just after a tag write to its set.  A misses
    // and evicts X, C reads X two requests behind A, and a queue held full by an earlier miss
    // holds C.  The queue fill (A and B taking its last two entries, give or take one) and the
    // cycle that frees it are swept so that some variant holds C for exactly one cycle.
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(address(56 + i, 160, 0));
    foreach (lines[i])
      read(lines[i]);
    for (int s = 0; s < 4; s++)
      fill_ways(16 + s, 170, 4);
    for (int variant = 0; variant < 24; variant++) begin
      set = 16 + variant % 4;
      victim_line = victim_address(set, 1);
      blocker = address(48 + variant % 8, 190 + variant, 0);
      fillers = 2 * entries - 4 + variant % 3;
      l2_held_lines[line_of(blocker)] = 1;
      earlier = misses_total;
      read(blocker);
      wait_misses(earlier + 1);
      when = cycle + fillers + 12;
      for (int i = 0; i < fillers; i++)
        read(lines[i % 8]);
      number = next_request();
      read(address(set, 200 + variant, 0), when);
      read(lines[variant % 8], when);
      read(victim_line, when);
      l2_release(line_of(blocker), 0, when - 4 + variant / 3);
      wait_idle();
      if (accept_cycles[number] < when)
        fail("test error: the evicting miss went ahead of its cycle");
      for (int m = model.misses.size() - 1; m >= 0; m--)
        if (model.misses[m].line == line_of(victim_line)) begin
          delays = {delays, $sformatf(" %0d", model.misses[m].first_valid - accept_cycles[number + 2])};
          break;
        end
    end
    $display("held lookups: miss request of C this many cycles after its transfer, by variant:%s", delays);
    check_faults("design review cases");

    // The L2 answers every miss with both beats one and two cycles after its request from here on.
    l2_pair_delay = 1;

    // Murphi counterexample pipeline_two_cycle_check: A misses and evicts B, and B is read 1 to
    // 8 cycles after A, so that B's tag read meets A's victim write.  B must miss.
    for (int k = 1; k <= 8; k++) begin
      set = 20 + k % 4;
      fill_ways(set, 230 + 4 * k, 4);
      victim_line = victim_address(set, k[0]);
      fresh = address(set, 270 + k, !k[0]);
      earlier = misses_total;
      number = next_request();
      when = cycle + 4;
      read(fresh, when);
      read(victim_line, when + k);
      wait_idle();
      if (accept_cycles[number + 1] - accept_cycles[number] != k)
        fail($sformatf("test error: victim read taken %0d cycles after the miss, not %0d",
                       accept_cycles[number + 1] - accept_cycles[number], k));
      if (misses_total != earlier + 2)
        fail($sformatf("victim line read %0d cycles after the evicting miss: %0d miss requests, expected 2", k,
                       misses_total - earlier));
    end

    // Murphi counterexample pipeline_original_ports: as above, but with resp_ready held low so
    // that the order queue is full around B's lookup, released 0 to 4 cycles after B's tag
    // read.  The filler count moves the full point between A and B.
    for (int variant = 0; variant < 40; variant++) begin
      set = 24 + variant % 4;
      if (variant < 4)
        fill_ways(set, 280, 4);
      victim_line = victim_address(set, variant[0]);
      fresh = address(set, 290 + variant, 0);
      fillers = 2 * entries + 1 + variant % 4;
      earlier = misses_total;
      resp_hold = 1;
      for (int i = 0; i < fillers; i++)
        read(lines[i % 8]);
      when = cycle + fillers + 8;
      number = next_request();
      read(fresh, when);
      read(victim_line, when + 1 + variant / 5);
      wait_accepted(number + 1);
      wait_cycles(2 + variant % 5);
      resp_hold = 0;
      wait_idle();
      if (misses_total != earlier + 2)
        fail($sformatf("held queue, variant %0d: %0d miss requests, expected 2", variant, misses_total - earlier));
    end

    // Murphi counterexample pipeline_stale_partner_ports: B is in the partner way of A's
    // victim, and a hit on the other macro word steers C's victim to B's way while A fills.
    // A's last beat is swept from 2 cycles before C's transfer to 7 after, so that A's
    // completion write meets C's allocation write, and B is read after both and answered
    // after C's fill.  The completion write must not bring B back: B misses.
    for (int variant = 0; variant < 20; variant++) begin
      tl1_candidate state;
      int way;
      int offset;
      longint last_beat;
      logic [36:0] partner_line;
      logic [36:0] steer_line;
      logic [36:0] third_line;
      set = 28 + variant % 4;
      offset = variant % 10 - 2;
      if (variant < 4)
        fill_ways(set, 310, 4);
      if (model.sets[set].unknown || model.sets[set].candidates.size() != 1) begin
        fail($sformatf("test error: the model has no single state for set %0d", set));
        break;
      end
      state = model.sets[set].candidates[0];
      way = choose_victim(state.resident, 4'b0000, state.plru);
      partner_line = {state.tag[way ^ 1], 6'(set), variant[0], 5'(random.next64())};
      steer_line = {state.tag[way < 2 ? 2 : 0], 6'(set), !variant[0], 5'(random.next64())};
      fresh = address(set, 320 + variant, 0);
      third_line = address(set, 350 + variant, 1);
      l2_held_lines[line_of(fresh)] = 1;
      l2_held_lines[line_of(third_line)] = 1;
      earlier = misses_total;
      read(fresh);
      wait_misses(earlier + 1);
      when = cycle + 4;
      read(steer_line, when);
      read(third_line, when + 3);
      last_beat = when + 3 + offset;
      l2_release(line_of(fresh), 0, last_beat - 1, 1);
      when = last_beat + (variant < 10 ? 1 : 8);
      if (when < cycle + 9)
        when = cycle + 9;
      read(partner_line, when);
      wait_accepted(next_request() - 1);
      wait_cycles(12);
      l2_release(line_of(third_line), 0, cycle + 1, 1);
      wait_idle();
      if (way_of(fresh) != way || way_of(third_line) != (way ^ 1))
        fail($sformatf("test error: A in way %0d and C in way %0d, expected %0d and %0d", way_of(fresh),
                       way_of(third_line), way, way ^ 1));
      if (misses_total != earlier + 3)
        fail($sformatf("partner word, variant %0d: %0d miss requests, expected 3", variant, misses_total - earlier));
    end

    // Murphi counterexample pipeline_merge_waits: the second read of a cold line merges with a
    // miss whose beats may both have landed already.  Both reads must be answered.
    for (int variant = 0; variant < 64; variant++) begin
      l2_pair_delay = 1 + variant % 4;
      line = address(32 + variant % 16, 360 + variant, random.chance(50));
      when = cycle + 4;
      read(line, when);
      read(variant[3] ? other_half(line) : line, when + 1 + variant / 8);
      wait_idle();
    end
    l2_pair_delay = 0;
    check_faults("model counterexamples");
  endtask

  // Reports taken since the last check_faults against the model's order for the held port.
  function automatic void check_predicted_order(string step);
    string wanted;
    string seen;
    bit differ;
    differ = fault_log.size() != model.predicted.size();
    foreach (model.predicted[i])
      wanted = {wanted, $sformatf(" %0d/%h", model.predicted[i].level, model.predicted[i].syndrome)};
    foreach (fault_log[i]) begin
      seen = {seen, $sformatf(" %0d/%h", fault_log[i].level, fault_log[i].syndrome)};
      if (i < model.predicted.size()
          && (fault_log[i].level != model.predicted[i].level
              || ((fault_log[i].syndrome ^ model.predicted[i].syndrome) & model.predicted[i].care) != 8'h00))
        differ = 1;
    end
    if (differ)
      fail($sformatf("%s: reports (level/syndrome)%s, the model predicts%s", step, seen, wanted));
  endfunction

  // Reads one at a time, so that each read's events arrive in a cycle of their own.
  task automatic read_each(logic [36:0] values [$]);
    foreach (values[i]) begin
      read(values[i]);
      wait_responses();
      wait_cycles(6);
    end
  endtask

  // Holds fault_ready low over the reads, then takes every report.
  task automatic read_held(string step, logic [36:0] values [$], logic [9:0] expected [$], bit spaced = 1);
    fault_hold = 1;
    model.hold_fault_port();
    if (spaced)
      read_each(values);
    else begin
      foreach (values[i])
        read(values[i]);
      wait_responses();
    end
    wait_cycles(20);
    if (fault_valid !== 1'b1)
      fail($sformatf("%s: no report waiting while fault_ready is held low", step));
    fault_hold = 0;
    model.release_fault_port();
    wait_cycles(40);
    check_report_order(step, expected);
    check_predicted_order(step);
    check_faults(step);
  endtask

  task automatic check_lost(string step, int expected);
    read_status();
    if (last_status[199:192] !== 8'(expected))
      fail($sformatf("%s: lost error events %0d, expected %0d", step, last_status[199:192], expected));
  endtask

  // The event queue of one copy while the island holds fault_ready low.  The island's output
  // register and the copy's port register hold the first two events, so three more fill the
  // waiting places.  Every error is in the given copy alone.
  task automatic event_loss_in(int copy);
    string name;
    bit in_main;
    bit in_checker;
    int lost;
    logic [36:0] corrected_data;
    logic [36:0] corrected_tag;
    logic [36:0] uncorrectable_data;
    logic [36:0] beside [3];
    logic [7:0] data_syndrome;
    logic [7:0] tag_syndrome;
    logic [7:0] uncorrectable_syndrome;
    logic [7:0] beside_syndrome [3];
    logic [7:0] loss_syndrome;
    int way;
    longint when;
    logic [36:0] repeated [$];

    name = copy == COPY_MAIN ? "main" : "checker";
    in_main = copy == COPY_MAIN;
    in_checker = copy == COPY_CHECKER;
    start(0);
    l2_timing(6, 30);

    // a corrected data word, a corrected tag and an uncorrectable data word
    corrected_data = address(1, 900, 0);
    inject_data(corrected_data, in_main, in_checker, 2, 5, -1);
    data_syndrome = ecc_syndrome(copy, 0, 0, 2);
    corrected_tag = address(5, 900, 0);
    inject_tag(corrected_tag, in_main, in_checker, 9, -1);
    tag_syndrome = ecc_syndrome(copy, 1, 0, 0);
    uncorrectable_data = address(2, 900, 1);
    inject_data(uncorrectable_data, in_main, in_checker, 3, 20, 21);
    uncorrectable_syndrome = ecc_syndrome(copy, 0, 1, 3);

    // An uncorrectable tag in the last line filled into sets 20, 21 and 22 (ways 3, 2 and 1).
    // Hits on way 0 report it in that copy alone and leave the copies alike.
    for (int k = 0; k < 3; k++) begin
      fill_ways(20 + k, 900, 3 - k);
      inject_tag(address(20 + k, 903 - k, 0), in_main, in_checker, 1 + k, 20 + k);
      way = model.tag_errors[copy][20 + k].active ? model.tag_errors[copy][20 + k].way : -1;
      if (way != 3 - k)
        fail($sformatf("test error: uncorrectable tag of set %0d in way %0d, expected %0d", 20 + k, way, 3 - k));
      beside[k] = address(20 + k, 900, k[0]);
      beside_syndrome[k] = ecc_syndrome(copy, 1, (3 - k) / 2, 3 - k);
    end
    loss_syndrome = {1'(copy), 7'h01};
    check_faults($sformatf("%s copy, setup", name));

    // Finding of the design review: the first corrected event waits at the island, four more
    // fill the copy's queue, and then an uncorrectable one arrives.  It displaces the newest
    // corrected event, the tag one, and reaches the island at level 2.  Its word also gives a
    // response data mismatch.  The status word carries the main copy's counters only.
    read_held($sformatf("%s copy, uncorrectable event behind a full queue", name),
              '{corrected_data, corrected_data, corrected_data, corrected_data, corrected_tag, uncorrectable_data},
              '{{2'd3, 8'h08}, {2'd1, data_syndrome}, {2'd1, data_syndrome}, {2'd2, uncorrectable_syndrome},
                {2'd1, data_syndrome}, {2'd1, data_syndrome}});
    lost = in_main ? 1 : 0;
    check_lost($sformatf("%s copy, uncorrectable event behind a full queue", name), lost);

    // Uncorrectable events displace the corrected ones until all three waiting places hold
    // one.  The next two are lost and leave one loss report, the newest level 2 entry.
    read_held($sformatf("%s copy, loss report", name),
              '{corrected_data, corrected_data, corrected_data, beside[0], corrected_tag, beside[1], beside[2], beside[0],
                beside[1]},
              '{{2'd1, data_syndrome}, {2'd1, data_syndrome}, {2'd2, beside_syndrome[0]}, {2'd2, beside_syndrome[1]},
                {2'd2, beside_syndrome[2]}, {2'd2, loss_syndrome}});
    lost += in_main ? 4 : 0;
    check_lost($sformatf("%s copy, loss report", name), lost);

    // normal reporting again, and a full path with nothing lost gives no loss report
    read_each('{corrected_data, beside[2], corrected_tag, beside[1]});
    wait_cycles(20);
    check_report_order($sformatf("%s copy, after the loss report", name),
                       '{{2'd1, data_syndrome}, {2'd2, beside_syndrome[2]}, {2'd1, tag_syndrome},
                         {2'd2, beside_syndrome[1]}});
    check_faults($sformatf("%s copy, after the loss report", name));

    // Masked corrected events take no place, so five uncorrectable ones just fill the path.
    configure(REG_MASK, 1);
    read_held($sformatf("%s copy, five uncorrectable events among masked ones", name),
              '{corrected_data, beside[0], corrected_data, beside[1], beside[2], corrected_tag, beside[0], beside[1]},
              '{{2'd2, beside_syndrome[0]}, {2'd2, beside_syndrome[1]}, {2'd2, beside_syndrome[2]},
                {2'd2, beside_syndrome[0]}, {2'd2, beside_syndrome[1]}});
    configure(REG_MASK, 0);
    check_lost($sformatf("%s copy, five uncorrectable events among masked ones", name), lost);

    // Bursts of reads under a random fault_ready, so that events also arrive two in a cycle and
    // while the port register is taken.  Each event is reported or counted lost, and an
    // uncorrectable one goes missing only with a loss report after it.
    expect_fault(2'd2, loss_syndrome, 8'hFF, 0, 1000, $sformatf("loss reports of the %s copy", name));
    model.loss_possible = 1;
    fault_ready_percent = 50;
    when = cycle + 4;
    for (int i = 0; i < 120; i++) begin
      int pick;
      pick = random.below(5);
      when = when + random.below(i % 2 == 0 ? 2 : 7);
      read(pick == 0 ? corrected_data : pick == 1 ? corrected_tag : beside[pick - 2], when);
    end
    wait_idle();
    fault_ready_percent = 100;
    wait_cycles(60);
    read_status();
    burst_accounting($sformatf("%s copy, burst", name), copy, loss_syndrome, int'(last_status[199:192]) - lost);
    model.loss_possible = 0;
    check_faults($sformatf("%s copy, burst", name));

    // the main copy's lost count stops at 255
    if (in_main) begin
      repeated.delete();
      for (int i = 0; i < 260; i++)
        repeated.push_back(corrected_data);
      read_held("main copy, lost count at its limit", repeated,
                '{{2'd1, data_syndrome}, {2'd1, data_syndrome}, {2'd1, data_syndrome}, {2'd1, data_syndrome},
                  {2'd1, data_syndrome}}, 0);
      check_lost("main copy, lost count at its limit", 255);
    end
  endtask

  // Two uncorrectable events of one cycle, from a data read and a tag read, while the copy
  // presents an earlier corrected event.  Both are queued, the data event first.  The errors
  // are in both copies, and the earlier event is swept around the presenting cycle.
  task automatic event_loss_same_cycle();
    logic [36:0] corrected;
    logic [36:0] line;
    logic [36:0] beside;
    logic [7:0] syndromes [2];
    int position [2];
    longint when;
    int offsets [$];

    start(0);
    l2_timing(6, 30);
    corrected = address(1, 910, 0);
    inject_data(corrected, 1, 1, 1, 7, -1);
    fill_ways(20, 910, 1);
    inject_tag(address(20, 911, 0), 1, 1, 4, 12);
    beside = address(20, 910, 0);
    if (!(model.tag_errors[COPY_MAIN][20].active && model.tag_errors[COPY_MAIN][20].way == 1))
      fail("test error: uncorrectable tag of set 20 not in way 1");
    check_faults("same cycle, setup");

    offsets = '{-3, -2, -1, 1};
    foreach (offsets[k]) begin
      line = address(2 + k, 910, 1);
      inject_data(line, 1, 1, 2, 30, 31);
      check_faults($sformatf("same cycle %0d, setup", offsets[k]));
      when = cycle + 8;
      if (offsets[k] < 0)
        read(corrected, when + offsets[k]);
      read(line, when);
      if (offsets[k] > 0)
        read(corrected, when + offsets[k]);
      read(beside, when + 2);
      wait_idle();
      for (int c = 0; c < 2; c++) begin
        syndromes[0] = ecc_syndrome(c, 0, 1, 2);
        syndromes[1] = ecc_syndrome(c, 1, 0, 1);
        position = '{-1, -1};
        foreach (fault_log[i])
          for (int e = 0; e < 2; e++)
            if (fault_log[i].level == 2 && fault_log[i].syndrome == syndromes[e])
              position[e] = i;
        if (position[0] < 0 || position[1] < 0 || position[0] > position[1])
          fail($sformatf("same cycle %0d, copy %0d: data event reported %0d, tag event %0d in order", offsets[k], c,
                         position[0], position[1]));
      end
      check_faults($sformatf("same cycle %0d", offsets[k]));
    end
  endtask

  // Holds the reports of a burst to the rule that no event disappears unseen.
  function automatic void burst_accounting(string step, int copy, logic [7:0] loss_syndrome, int lost);
    int raised [3];
    int reported [3];
    int loss_reports;
    loss_reports = 0;
    raised = '{0, 0, 0};
    reported = '{0, 0, 0};
    foreach (fault_expects[i])
      if (fault_expects[i].level == 1 || fault_expects[i].level == 2)
        if (fault_expects[i].syndrome == loss_syndrome)
          loss_reports = fault_expects[i].seen;
        else begin
          raised[fault_expects[i].level]++;
          reported[fault_expects[i].level] += fault_expects[i].seen;
          fault_expects[i].low = 0;
        end
    $display("%s: %0d corrected and %0d uncorrectable events, %0d and %0d reported, %0d loss reports, %0d lost",
             step, raised[1], raised[2], reported[1], reported[2], loss_reports, lost);
    if (copy == COPY_MAIN && reported[1] + reported[2] + lost != raised[1] + raised[2])
      fail($sformatf("%s: %0d events, but %0d reported and %0d counted lost", step, raised[1] + raised[2],
                     reported[1] + reported[2], lost));
    if (copy != COPY_MAIN && lost != 0)
      fail($sformatf("%s: the main copy counted %0d lost events", step, lost));
    if (reported[2] < raised[2] && loss_reports == 0)
      fail($sformatf("%s: %0d uncorrectable events missing and no loss report", step, raised[2] - reported[2]));
    if (loss_reports > raised[2] - reported[2])
      fail($sformatf("%s: %0d loss reports for %0d missing uncorrectable events", step, loss_reports,
                     raised[2] - reported[2]));
    for (int i = 0; i < lost; i++)
      model.add_event(COUNT_LOST, 0, cycle);
  endfunction

  // Event queue rule of each copy, in the main copy alone, in the checker alone, then in both.
  task automatic test_event_loss();
    event_loss_in(COPY_MAIN);
    event_loss_in(COPY_CHECKER);
    event_loss_same_cycle();
  endtask

  // Forced scrub: errors planted at consecutive walk positions, stepped past under full load

  class scrub_plant;
    int position;
    logic [36:0] value;
    bit [1:0] copies;
    logic [7:0] syndrome [2];
    longint first [2];
    longint last [2];
    int count [2];

    function new(int walk_position, logic [36:0] planted, bit [1:0] in_copies);
      position = walk_position;
      value = planted;
      copies = in_copies;
      for (int c = 0; c < 2; c++) begin
        syndrome[c] = '0;
        first[c] = -1;
        last[c] = -1;
        count[c] = 0;
      end
    endfunction

    function bit seen();
      return count[0] + count[1] > 0;
    endfunction

    // Latest report in the main copy's time.  The checker reads two cycles behind it.
    function longint seen_last();
      if (copies[0] && count[0] > 0)
        return last[0];
      if (count[1] > 0)
        return last[1] - 2;
      return -1;
    endfunction
  endclass

  // scrub interval while the walk approaches the first planted target at idle
  localparam int SCRUB_APPROACH = 64;

  scrub_plant plants [$];
  int scrub_reports_read;
  int scrub_mismatches;
  longint scrub_fills_seen;
  longint scrub_fill_cycles [$];
  int scrub_stream_kind;
  int scrub_stream_count;
  logic [36:0] scrub_lines [$];
  longint scrub_release;
  longint scrub_load_cycles;
  longint scrub_load_gaps;

  // 1: hits over resident lines, a miss first and every 400 requests; 2: misses only
  function automatic void scrub_stream();
    int set;
    while (scrub_stream_kind != 0 && request_queue.size() < 4) begin
      if (scrub_stream_kind == 2 || scrub_stream_count % 400 == 0) begin
        set = 32 + random.below(32);
        read(address(set, 3000 + scrub_stream_count, random.chance(50)));
      end else
        read(any_half(scrub_lines[random.below(scrub_lines.size())]));
      scrub_stream_count++;
    end
  endfunction

  function automatic void scrub_note(fault_seen_t report);
    int copy;
    if (report.level == 3)
      scrub_mismatches++;
    if (report.level != 1)
      return;
    copy = int'(report.syndrome[7]);
    foreach (plants[i])
      if (plants[i].copies[copy] && plants[i].syndrome[copy] == report.syndrome) begin
        if (plants[i].first[copy] < 0)
          plants[i].first[copy] = report.accepted;
        plants[i].last[copy] = report.accepted;
        plants[i].count[copy]++;
        return;
      end
  endfunction

  // One cycle with the stream kept full, fill beats and reports logged.
  task automatic scrub_cycle();
    scrub_stream();
    @(cycle_done);
    if (scrub_stream_kind != 0) begin
      scrub_load_cycles++;
      if (scrub_load_cycles > 2 && req_valid !== 1'b1)
        scrub_load_gaps++;
    end
    if (fills_total != scrub_fills_seen) begin
      scrub_fill_cycles.push_back(cycle);
      scrub_fills_seen = fills_total;
    end
    while (scrub_reports_read < fault_log.size()) begin
      scrub_note(fault_log[scrub_reports_read]);
      scrub_reports_read++;
    end
    if (l2_hold_all && scrub_release >= 0 && cycle >= scrub_release)
      l2_hold_all = 0;
  endtask

  function automatic int beats_between(longint from, longint to);
    int beats;
    beats = 0;
    foreach (scrub_fill_cycles[i])
      if (scrub_fill_cycles[i] >= from && scrub_fill_cycles[i] <= to)
        beats++;
    return beats;
  endfunction

  // From when fill beats can delay the later target: its own force period after the earlier
  // one, less the report's way, or the whole gap when clean positions lie between.
  function automatic longint scrub_due(scrub_plant earlier, scrub_plant later);
    if (later.position != earlier.position + 1)
      return earlier.seen_last();
    return earlier.seen_last() + scrub_force_cycles(later.position) - 16;
  endfunction

  function automatic string scrub_name(int position);
    scrub_target_t target;
    target = scrub_target(position);
    if (target.tag)
      return $sformatf("walk position %0d (tag set %0d)", position, target.set);
    return $sformatf("walk position %0d (set %0d way %0d bank %0d)", position, target.set, target.way, target.bank);
  endfunction

  // Walks up to the first planted target at a short interval, then sets a long one and starts
  // the full load.  From there only forced reads step the walk, and each later target must
  // report within the bound of the rule.
  task automatic scrub_run(string phase, string figure, int stream_kind, bit hold_fills);
    longint since;
    longint from;
    longint to;
    longint stream_start;
    longint worst;
    longint taken;
    int beats;
    int bound;
    bit single;
    bit failed;
    scrub_target_t target;

    foreach (plants[i])
      for (int c = 0; c < 2; c++)
        if (plants[i].copies[c])
          expect_fault(2'd1, plants[i].syndrome[c], 8'hFF, 1, 8,
                       $sformatf("%s: scrub of %s in copy %0d", phase, scrub_name(plants[i].position), c));
    scrub_reports_read = 0;
    scrub_mismatches = 0;
    scrub_fills_seen = fills_total;
    scrub_fill_cycles.delete();
    scrub_stream_count = 0;
    scrub_release = -1;
    scrub_load_cycles = 0;
    scrub_load_gaps = 0;
    failed = 0;

    // approach at idle
    configure(REG_SCRUB, SCRUB_APPROACH);
    since = cycle;
    while (!plants[0].seen() && !failed) begin
      scrub_cycle();
      if (cycle - since > SCRUB_POSITIONS * (SCRUB_APPROACH + 8)) begin
        fail($sformatf("%s: no scrub report of %s at interval %0d within %0d cycles", phase,
                       scrub_name(plants[0].position), SCRUB_APPROACH, cycle - since));
        failed = 1;
      end
    end

    // full load
    if (!failed) begin
      configure(REG_SCRUB, 32'hFFFF);
      scrub_stream_kind = stream_kind;
      l2_hold_all = hold_fills;
      stream_start = cycle;
      taken = accepted_total;
      $display("%s: %s reported at cycle %0d, full load from here", phase, scrub_name(plants[0].position), cycle);
    end
    for (int i = 1; i < plants.size() && !failed; i++) begin
      while (!plants[i].seen() && !failed) begin
        from = plants[i - 1].seen_last();
        bound = scrub_walk_bound(plants[i - 1].position, plants[i].position,
                                 beats_between(scrub_due(plants[i - 1], plants[i]), cycle));
        // eight cycles more for the report's way through the event queues
        if (cycle > from + bound + 8) begin
          fail($sformatf("%s: no report of %s %0d cycles after %s under full load, bound %0d", phase,
                         scrub_name(plants[i].position), cycle - from, scrub_name(plants[i - 1].position), bound));
          failed = 1;
        end else
          scrub_cycle();
      end
      if (!failed && i == 1 && plants[1].seen_last() - stream_start < scrub_force_cycles(plants[1].position) / 2) begin
        fail($sformatf("test error: %s scrubbed %0d cycles into the load, before it could be overdue", phase,
                       plants[1].seen_last() - stream_start));
        failed = 1;
      end
      // With held fills the first step waits behind replays alone; the held beats then land
      // just before the next target falls due, so that completions compete with it.
      if (!failed && i == 1 && hold_fills) begin
        if (live_beats_owed() != 2 * model.miss_entries)
          fail($sformatf("test error: %0d beats owed when %s reported, expected every entry busy", live_beats_owed(),
                         scrub_name(plants[1].position)));
        scrub_release = plants[1].seen_last() + scrub_force_cycles(plants[2].position) - 40;
      end
    end
    for (int i = 0; i < 64; i++)
      scrub_cycle();
    scrub_stream_kind = 0;
    if (!failed) begin
      $display("%s: %0d cycles of load, %0d requests taken", phase, scrub_load_cycles, accepted_total - taken);
      if (scrub_load_gaps > 0)
        fail($sformatf("test error: %s: no request offered in %0d cycles of the load", phase, scrub_load_gaps));
    end
    l2_hold_all = 0;
    wait_idle();

    if (failed) begin
      fault_expects.delete();
      fault_unmatched.delete();
      fault_log.delete();
      return;
    end

    // steps, in the main copy's time
    worst = 0;
    for (int i = 1; i < plants.size(); i++) begin
      from = plants[i - 1].seen_last();
      to = plants[i].seen_last();
      single = plants[i].position == plants[i - 1].position + 1;
      beats = beats_between(scrub_due(plants[i - 1], plants[i]), to);
      bound = scrub_walk_bound(plants[i - 1].position, plants[i].position, beats);
      $display("%s: %s to %s, %0d cycles, bound %0d with %0d fill beats while due", phase,
               scrub_name(plants[i - 1].position), scrub_name(plants[i].position), to - from, bound, beats);
      if (to - from > bound)
        fail($sformatf("%s: %0d cycles from %s to %s, bound %0d", phase, to - from, scrub_name(plants[i - 1].position),
                       scrub_name(plants[i].position), bound));
      if (single && to - from > worst)
        worst = to - from;
      for (int c = 0; c < 2; c++)
        if (plants[i].count[c] > 1 + beats)
          fail($sformatf("%s: %s read %0d times in copy %0d with %0d fill beats while due", phase,
                         scrub_name(plants[i].position), plants[i].count[c], c, beats));
    end
    for (int c = 0; c < 2; c++)
      if (plants[0].count[c] > 1)
        fail($sformatf("%s: %s read %0d times in copy %0d at idle", phase, scrub_name(plants[0].position),
                       plants[0].count[c], c));
    $display("FIGURE %s %0d", figure, worst);
    if (scrub_mismatches > 0)
      fail($sformatf("%s: %0d level 3 reports", phase, scrub_mismatches));

    // Every target was rewritten: its word reads clean, and the main copy's counters agree.
    foreach (plants[i]) begin
      target = scrub_target(plants[i].position);
      for (int c = 0; c < 2; c++) begin
        if (!plants[i].copies[c])
          continue;
        if (target.tag)
          model.clear_tag_error(c, target.set);
        else
          model.clear_data_error(c, line_of(plants[i].value), target.bank);
        if (c == COPY_MAIN)
          for (int k = 0; k < plants[i].count[c]; k++)
            model.add_event(target.tag ? COUNT_TAG_CORRECTED : COUNT_DATA_CORRECTED, plants[i].first[c] - 40,
                            plants[i].last[c]);
      end
    end
    check_faults($sformatf("%s, scrub reports", phase));
    foreach (plants[i])
      read(plants[i].value);
    status();
    wait_idle();
    check_faults($sformatf("%s, reads after the scrub", phase));
  endtask

  // Bank rows: the unread half of the lines in ways 0 to 3 of set 0, which gives two pairs of
  // consecutive positions.  Resident lines elsewhere carry the load.
  task automatic scrub_banks(string phase, string figure, bit one_copy);
    int first;
    int positions [4];
    int words [4];
    int flips [4];
    bit [1:0] copies;
    scrub_target_t target;
    logic [36:0] value;
    scrub_plant plant;

    start(0);
    l2_timing(20, 48);
    plants.delete();
    scrub_lines.delete();
    for (int s = 8; s < 24; s++)
      for (int t = 0; t < 4; t++)
        scrub_lines.push_back(address(s, 1100 + t, 0));
    foreach (scrub_lines[i])
      read(scrub_lines[i]);
    wait_idle();

    first = scrub_row_position(0, 0, 1);
    positions = '{first, first + 1, first + 4, first + 5};
    words = '{0, 1, 2, 3};
    flips = '{5, 17, 40, 66};
    for (int i = 0; i < 4; i++) begin
      target = scrub_target(positions[i]);
      value = address(target.set, 1000 + i, target.bank);
      copies = one_copy ? (i[0] ? 2'b10 : 2'b01) : 2'b11;
      inject_data(value, copies[0], copies[1], words[i], flips[i], -1);
      if (way_of(value) != target.way)
        fail($sformatf("test error: planted line in way %0d, expected %0d", way_of(value), target.way));
      plant = new(positions[i], value, copies);
      for (int c = 0; c < 2; c++)
        plant.syndrome[c] = ecc_syndrome(c, 0, target.bank, words[i]);
      plants.push_back(plant);
    end
    check_faults($sformatf("%s, setup", phase));
    scrub_run(phase, figure, 1, 0);
  endtask

  // Tag sets 20 to 23, the error in way 0 to 3 so that the reports tell them apart.  Misses
  // alone carry the load, and the L2 holds every beat until the second target has reported.
  task automatic scrub_tags(string phase, string figure);
    int first;
    int flips [4];
    int way;
    scrub_target_t target;
    logic [36:0] value;
    scrub_plant plant;

    start(0);
    l2_timing(20, 48);
    plants.delete();
    first = scrub_tag_position(20);
    flips = '{3, 11, 19, 28};
    for (int i = 0; i < 4; i++) begin
      target = scrub_target(first + i);
      if (i > 0)
        fill_ways(target.set, 1200, i);
      value = address(target.set, 1210 + i, i[0]);
      inject_tag(value, 1, 1, flips[i], -1);
      way = model.tag_errors[COPY_MAIN][target.set].active ? model.tag_errors[COPY_MAIN][target.set].way : -1;
      if (way != i)
        fail($sformatf("test error: planted tag of set %0d in way %0d, expected %0d", target.set, way, i));
      plant = new(first + i, value, 2'b11);
      for (int c = 0; c < 2; c++)
        plant.syndrome[c] = ecc_syndrome(c, 1, i / 2, i);
      plants.push_back(plant);
    end
    check_faults($sformatf("%s, setup", phase));
    scrub_run(phase, figure, 2, 1);
  endtask

  task automatic test_scrub_force();
    scrub_banks("bank rows, errors in both copies", "scrub_bank_step_cycles", 0);
    scrub_banks("bank rows, errors in one copy each", "scrub_copy_step_cycles", 1);
    scrub_tags("tag sets behind replays", "scrub_tag_step_cycles");
  endtask

  // One run over several seeds, each from a reset of its own with the model and stimulus of
  // that seed.
  task automatic test_random_seeds();
    int seeds;
    longint since;
    longint requests_before;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    for (int k = 0; k < seeds; k++) begin
      if (k > 0) begin
        model_base = model_base + model.requests.size();
        seed = seed + 1;
        model = new(seed * 7919 + 17);
        model.verbose = verbose;
        random = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
      end
      since = cycle;
      requests_before = accepted_total;
      test_random();
      $display("seed %0d: %0d requests in %0d cycles, model: %s", seed, accepted_total - requests_before, cycle - since,
               model.coverage());
    end
  endtask

  // run selection and the end of the run
  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_id = '0;
    req_type = '0;
    resp_ready = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_id = '0;
    fill_beat = 1'b0;
    fault_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    accepted_total = 0;
    responded_total = 0;
    model_base = 0;
    resp_ready_percent = 100;
    miss_ready_percent = 100;
    fault_ready_percent = 100;
    resp_hold = 0;
    miss_hold = 0;
    fault_hold = 0;
    fill_presenting = 0;
    generation = 0;
    l2_round_low = 10;
    l2_round_high = 40;
    l2_round_fixed = 0;
    l2_gap_percent = 0;
    l2_stray_percent = 0;
    l2_hold_all = 0;
    l2_keep_across_reset = 0;
    for (int i = 0; i < 32; i++) begin
      id_beats_owed[i] = 0;
      id_last_request[i] = -1;
      old_beats_owed[i] = 0;
    end
    old_beat_last = -1;
    l2_pair_delay = 0;
    reuse_cycles = 0;
    reuse_count = 0;
    miss_first_valid = -1;
    misses_total = 0;
    fills_total = 0;
    last_status = '0;
    fault_level3_first = -1;
    fault_first = -1;
    for (int i = 0; i < 4; i++)
      reset_sampled[i] = 1;
    reset_applied = 0;
    reset_fall_cycle = -100;
    reset_rise_cycle = -100;
    waiting_first_ready = 0;
    first_ready_cycle = -1;
    stall_cycles = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_cycles = test_name == "latency" ? 140000 : test_name == "scrub_force" ? 120000 : 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    model = new(seed * 7919 + 17);
    model.verbose = verbose;
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "miss_rate": test_miss_rate();
      "random": test_random_seeds();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "ecc_data": test_ecc_data();
      "ecc_tag": test_ecc_tag();
      "lockstep": test_lockstep();
      "directed": test_directed();
      "event_loss": test_event_loss();
      "scrub_force": test_scrub_force();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_faults("end of run", 10);
    $display("model: %s", model.coverage());
    $display("%0d requests, %0d responses, %0d miss requests, %0d fill beats", accepted_total, responded_total,
             misses_total, fills_total);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0 && port_errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d failures", failures + port_errors);
    $finish;
  end

endmodule
