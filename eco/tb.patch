--- a/tb/tl1_ref_model.sv
+++ b/tb/tl1_ref_model.sv
@@ -142,6 +142,79 @@
     return {1'(copy), tag_source, 1'(macro), 2'(word), 3'b000};
   endfunction
 
+  // Scrub walk: the tag sets, then row 4 * set + way of bank 0 and of bank 1 in turn
+  localparam int SCRUB_POSITIONS = SETS + 2 * SETS * WAYS;
+
+  // clock cycles after the last scrub read at which the next target is overdue
+  localparam int SCRUB_TAG_FORCE = 1024;
+  localparam int SCRUB_BANK_FORCE = 2048;
+
+  // The read itself, its correction and its rewrite, beyond the force period.
+  localparam int SCRUB_READ_CYCLES = 8;
+
+  // A fill beat delays a forced bank read by a cycle, or takes its rewrite cycle so that the row
+  // is read again (three cycles).  Each completion, at most one a beat, takes an index slot.
+  localparam int SCRUB_BANK_BEAT_CYCLES = 3;
+  localparam int SCRUB_TAG_BEAT_CYCLES = 1;
+
+  typedef struct {
+    bit tag;
+    int set;
+    int way;
+    bit bank;
+  } scrub_target_t;
+
+  function automatic scrub_target_t scrub_target(int position);
+    scrub_target_t target;
+    int row;
+    position = position % SCRUB_POSITIONS;
+    target.tag = position < SETS;
+    if (target.tag) begin
+      target.set = position;
+      target.way = -1;
+      target.bank = 0;
+      return target;
+    end
+    row = (position - SETS) / 2;
+    target.bank = 1'((position - SETS) % 2);
+    target.set = row / WAYS;
+    target.way = row % WAYS;
+    return target;
+  endfunction
+
+  function automatic int scrub_tag_position(int set);
+    return set;
+  endfunction
+
+  function automatic int scrub_row_position(int set, int way, bit bank);
+    return SETS + 2 * (WAYS * set + way) + int'(bank);
+  endfunction
+
+  function automatic int scrub_force_cycles(int position);
+    scrub_target_t target;
+    target = scrub_target(position);
+    return target.tag ? SCRUB_TAG_FORCE : SCRUB_BANK_FORCE;
+  endfunction
+
+  // Longest time under full load from the scrub read of one walk position to that of a later
+  // one, with the given number of fill beats landing in between.
+  function automatic int scrub_walk_bound(int from, int to, int beats);
+    scrub_target_t target;
+    int total;
+    int beat_cycles;
+    if (to <= from)
+      to = to + SCRUB_POSITIONS;
+    total = 0;
+    beat_cycles = SCRUB_TAG_BEAT_CYCLES;
+    for (int position = from + 1; position <= to; position++) begin
+      target = scrub_target(position);
+      total = total + scrub_force_cycles(position) + SCRUB_READ_CYCLES;
+      if (!target.tag)
+        beat_cycles = SCRUB_BANK_BEAT_CYCLES;
+    end
+    return total + beats * beat_cycles;
+  endfunction
+
   // one possible state of a set
   class tl1_candidate;
     logic [24:0] tag [WAYS];
--- a/tb/tegmine_tl1_tb.sv
+++ b/tb/tegmine_tl1_tb.sv
@@ -2332,6 +2332,389 @@
     event_loss_same_cycle();
   endtask
 
+  // Forced scrub: errors planted at consecutive walk positions, stepped past under full load
+
+  class scrub_plant;
+    int position;
+    logic [36:0] value;
+    bit [1:0] copies;
+    logic [7:0] syndrome [2];
+    longint first [2];
+    longint last [2];
+    int count [2];
+
+    function new(int walk_position, logic [36:0] planted, bit [1:0] in_copies);
+      position = walk_position;
+      value = planted;
+      copies = in_copies;
+      for (int c = 0; c < 2; c++) begin
+        syndrome[c] = '0;
+        first[c] = -1;
+        last[c] = -1;
+        count[c] = 0;
+      end
+    endfunction
+
+    function bit seen();
+      return count[0] + count[1] > 0;
+    endfunction
+
+    // Latest report in the main copy's time.  The checker reads two cycles behind it.
+    function longint seen_last();
+      if (copies[0] && count[0] > 0)
+        return last[0];
+      if (count[1] > 0)
+        return last[1] - 2;
+      return -1;
+    endfunction
+  endclass
+
+  // scrub interval while the walk approaches the first planted target at idle
+  localparam int SCRUB_APPROACH = 64;
+
+  scrub_plant plants [$];
+  int scrub_reports_read;
+  int scrub_mismatches;
+  longint scrub_fills_seen;
+  longint scrub_fill_cycles [$];
+  int scrub_stream_kind;
+  int scrub_stream_count;
+  logic [36:0] scrub_lines [$];
+  longint scrub_release;
+  longint scrub_load_cycles;
+  longint scrub_load_gaps;
+
+  // 1: hits over resident lines, a miss first and every 400 requests; 2: misses only
+  function automatic void scrub_stream();
+    int set;
+    while (scrub_stream_kind != 0 && request_queue.size() < 4) begin
+      if (scrub_stream_kind == 2 || scrub_stream_count % 400 == 0) begin
+        set = 32 + random.below(32);
+        read(address(set, 3000 + scrub_stream_count, random.chance(50)));
+      end else
+        read(any_half(scrub_lines[random.below(scrub_lines.size())]));
+      scrub_stream_count++;
+    end
+  endfunction
+
+  function automatic void scrub_note(fault_seen_t report);
+    int copy;
+    if (report.level == 3)
+      scrub_mismatches++;
+    if (report.level != 1)
+      return;
+    copy = int'(report.syndrome[7]);
+    foreach (plants[i])
+      if (plants[i].copies[copy] && plants[i].syndrome[copy] == report.syndrome) begin
+        if (plants[i].first[copy] < 0)
+          plants[i].first[copy] = report.accepted;
+        plants[i].last[copy] = report.accepted;
+        plants[i].count[copy]++;
+        return;
+      end
+  endfunction
+
+  // One cycle with the stream kept full, fill beats and reports logged.
+  task automatic scrub_cycle();
+    scrub_stream();
+    @(cycle_done);
+    if (scrub_stream_kind != 0) begin
+      scrub_load_cycles++;
+      if (scrub_load_cycles > 2 && req_valid !== 1'b1)
+        scrub_load_gaps++;
+    end
+    if (fills_total != scrub_fills_seen) begin
+      scrub_fill_cycles.push_back(cycle);
+      scrub_fills_seen = fills_total;
+    end
+    while (scrub_reports_read < fault_log.size()) begin
+      scrub_note(fault_log[scrub_reports_read]);
+      scrub_reports_read++;
+    end
+    if (l2_hold_all && scrub_release >= 0 && cycle >= scrub_release)
+      l2_hold_all = 0;
+  endtask
+
+  function automatic int beats_between(longint from, longint to);
+    int beats;
+    beats = 0;
+    foreach (scrub_fill_cycles[i])
+      if (scrub_fill_cycles[i] >= from && scrub_fill_cycles[i] <= to)
+        beats++;
+    return beats;
+  endfunction
+
+  // From when fill beats can delay the later target: its own force period after the earlier
+  // one, less the report's way, or the whole gap when clean positions lie between.
+  function automatic longint scrub_due(scrub_plant earlier, scrub_plant later);
+    if (later.position != earlier.position + 1)
+      return earlier.seen_last();
+    return earlier.seen_last() + scrub_force_cycles(later.position) - 16;
+  endfunction
+
+  function automatic string scrub_name(int position);
+    scrub_target_t target;
+    target = scrub_target(position);
+    if (target.tag)
+      return $sformatf("walk position %0d (tag set %0d)", position, target.set);
+    return $sformatf("walk position %0d (set %0d way %0d bank %0d)", position, target.set, target.way, target.bank);
+  endfunction
+
+  // Walks up to the first planted target at a short interval, then sets a long one and starts
+  // the full load.  From there only forced reads step the walk, and each later target must
+  // report within the bound of the rule.
+  task automatic scrub_run(string phase, string figure, int stream_kind, bit hold_fills);
+    longint since;
+    longint from;
+    longint to;
+    longint stream_start;
+    longint worst;
+    longint taken;
+    int beats;
+    int bound;
+    bit single;
+    bit failed;
+    scrub_target_t target;
+
+    foreach (plants[i])
+      for (int c = 0; c < 2; c++)
+        if (plants[i].copies[c])
+          expect_fault(2'd1, plants[i].syndrome[c], 8'hFF, 1, 8,
+                       $sformatf("%s: scrub of %s in copy %0d", phase, scrub_name(plants[i].position), c));
+    scrub_reports_read = 0;
+    scrub_mismatches = 0;
+    scrub_fills_seen = fills_total;
+    scrub_fill_cycles.delete();
+    scrub_stream_count = 0;
+    scrub_release = -1;
+    scrub_load_cycles = 0;
+    scrub_load_gaps = 0;
+    failed = 0;
+
+    // approach at idle
+    configure(REG_SCRUB, SCRUB_APPROACH);
+    since = cycle;
+    while (!plants[0].seen() && !failed) begin
+      scrub_cycle();
+      if (cycle - since > SCRUB_POSITIONS * (SCRUB_APPROACH + 8)) begin
+        fail($sformatf("%s: no scrub report of %s at interval %0d within %0d cycles", phase,
+                       scrub_name(plants[0].position), SCRUB_APPROACH, cycle - since));
+        failed = 1;
+      end
+    end
+
+    // full load
+    if (!failed) begin
+      configure(REG_SCRUB, 32'hFFFF);
+      scrub_stream_kind = stream_kind;
+      l2_hold_all = hold_fills;
+      stream_start = cycle;
+      taken = accepted_total;
+      $display("%s: %s reported at cycle %0d, full load from here", phase, scrub_name(plants[0].position), cycle);
+    end
+    for (int i = 1; i < plants.size() && !failed; i++) begin
+      while (!plants[i].seen() && !failed) begin
+        from = plants[i - 1].seen_last();
+        bound = scrub_walk_bound(plants[i - 1].position, plants[i].position,
+                                 beats_between(scrub_due(plants[i - 1], plants[i]), cycle));
+        // eight cycles more for the report's way through the event queues
+        if (cycle > from + bound + 8) begin
+          fail($sformatf("%s: no report of %s %0d cycles after %s under full load, bound %0d", phase,
+                         scrub_name(plants[i].position), cycle - from, scrub_name(plants[i - 1].position), bound));
+          failed = 1;
+        end else
+          scrub_cycle();
+      end
+      if (!failed && i == 1 && plants[1].seen_last() - stream_start < scrub_force_cycles(plants[1].position) / 2) begin
+        fail($sformatf("test error: %s scrubbed %0d cycles into the load, before it could be overdue", phase,
+                       plants[1].seen_last() - stream_start));
+        failed = 1;
+      end
+      // With held fills the first step waits behind replays alone; the held beats then land
+      // just before the next target falls due, so that completions compete with it.
+      if (!failed && i == 1 && hold_fills) begin
+        if (live_beats_owed() != 2 * model.miss_entries)
+          fail($sformatf("test error: %0d beats owed when %s reported, expected every entry busy", live_beats_owed(),
+                         scrub_name(plants[1].position)));
+        scrub_release = plants[1].seen_last() + scrub_force_cycles(plants[2].position) - 40;
+      end
+    end
+    for (int i = 0; i < 64; i++)
+      scrub_cycle();
+    scrub_stream_kind = 0;
+    if (!failed) begin
+      $display("%s: %0d cycles of load, %0d requests taken", phase, scrub_load_cycles, accepted_total - taken);
+      if (scrub_load_gaps > 0)
+        fail($sformatf("test error: %s: no request offered in %0d cycles of the load", phase, scrub_load_gaps));
+    end
+    l2_hold_all = 0;
+    wait_idle();
+
+    if (failed) begin
+      fault_expects.delete();
+      fault_unmatched.delete();
+      fault_log.delete();
+      return;
+    end
+
+    // steps, in the main copy's time
+    worst = 0;
+    for (int i = 1; i < plants.size(); i++) begin
+      from = plants[i - 1].seen_last();
+      to = plants[i].seen_last();
+      single = plants[i].position == plants[i - 1].position + 1;
+      beats = beats_between(scrub_due(plants[i - 1], plants[i]), to);
+      bound = scrub_walk_bound(plants[i - 1].position, plants[i].position, beats);
+      $display("%s: %s to %s, %0d cycles, bound %0d with %0d fill beats while due", phase,
+               scrub_name(plants[i - 1].position), scrub_name(plants[i].position), to - from, bound, beats);
+      if (to - from > bound)
+        fail($sformatf("%s: %0d cycles from %s to %s, bound %0d", phase, to - from, scrub_name(plants[i - 1].position),
+                       scrub_name(plants[i].position), bound));
+      if (single && to - from > worst)
+        worst = to - from;
+      for (int c = 0; c < 2; c++)
+        if (plants[i].count[c] > 1 + beats)
+          fail($sformatf("%s: %s read %0d times in copy %0d with %0d fill beats while due", phase,
+                         scrub_name(plants[i].position), plants[i].count[c], c, beats));
+    end
+    for (int c = 0; c < 2; c++)
+      if (plants[0].count[c] > 1)
+        fail($sformatf("%s: %s read %0d times in copy %0d at idle", phase, scrub_name(plants[0].position),
+                       plants[0].count[c], c));
+    $display("FIGURE %s %0d", figure, worst);
+    if (scrub_mismatches > 0)
+      fail($sformatf("%s: %0d level 3 reports", phase, scrub_mismatches));
+
+    // Every target was rewritten: its word reads clean, and the main copy's counters agree.
+    foreach (plants[i]) begin
+      target = scrub_target(plants[i].position);
+      for (int c = 0; c < 2; c++) begin
+        if (!plants[i].copies[c])
+          continue;
+        if (target.tag)
+          model.clear_tag_error(c, target.set);
+        else
+          model.clear_data_error(c, line_of(plants[i].value), target.bank);
+        if (c == COPY_MAIN)
+          for (int k = 0; k < plants[i].count[c]; k++)
+            model.add_event(target.tag ? COUNT_TAG_CORRECTED : COUNT_DATA_CORRECTED, plants[i].first[c] - 40,
+                            plants[i].last[c]);
+      end
+    end
+    check_faults($sformatf("%s, scrub reports", phase));
+    foreach (plants[i])
+      read(plants[i].value);
+    status();
+    wait_idle();
+    check_faults($sformatf("%s, reads after the scrub", phase));
+  endtask
+
+  // Bank rows: the unread half of the lines in ways 0 to 3 of set 0, which gives two pairs of
+  // consecutive positions.  Resident lines elsewhere carry the load.
+  task automatic scrub_banks(string phase, string figure, bit one_copy);
+    int first;
+    int positions [4];
+    int words [4];
+    int flips [4];
+    bit [1:0] copies;
+    scrub_target_t target;
+    logic [36:0] value;
+    scrub_plant plant;
+
+    start(0);
+    l2_timing(20, 48);
+    plants.delete();
+    scrub_lines.delete();
+    for (int s = 8; s < 24; s++)
+      for (int t = 0; t < 4; t++)
+        scrub_lines.push_back(address(s, 1100 + t, 0));
+    foreach (scrub_lines[i])
+      read(scrub_lines[i]);
+    wait_idle();
+
+    first = scrub_row_position(0, 0, 1);
+    positions = '{first, first + 1, first + 4, first + 5};
+    words = '{0, 1, 2, 3};
+    flips = '{5, 17, 40, 66};
+    for (int i = 0; i < 4; i++) begin
+      target = scrub_target(positions[i]);
+      value = address(target.set, 1000 + i, target.bank);
+      copies = one_copy ? (i[0] ? 2'b10 : 2'b01) : 2'b11;
+      inject_data(value, copies[0], copies[1], words[i], flips[i], -1);
+      if (way_of(value) != target.way)
+        fail($sformatf("test error: planted line in way %0d, expected %0d", way_of(value), target.way));
+      plant = new(positions[i], value, copies);
+      for (int c = 0; c < 2; c++)
+        plant.syndrome[c] = ecc_syndrome(c, 0, target.bank, words[i]);
+      plants.push_back(plant);
+    end
+    check_faults($sformatf("%s, setup", phase));
+    scrub_run(phase, figure, 1, 0);
+  endtask
+
+  // Tag sets 20 to 23, the error in way 0 to 3 so that the reports tell them apart.  Misses
+  // alone carry the load, and the L2 holds every beat until the second target has reported.
+  task automatic scrub_tags(string phase, string figure);
+    int first;
+    int flips [4];
+    int way;
+    scrub_target_t target;
+    logic [36:0] value;
+    scrub_plant plant;
+
+    start(0);
+    l2_timing(20, 48);
+    plants.delete();
+    first = scrub_tag_position(20);
+    flips = '{3, 11, 19, 28};
+    for (int i = 0; i < 4; i++) begin
+      target = scrub_target(first + i);
+      if (i > 0)
+        fill_ways(target.set, 1200, i);
+      value = address(target.set, 1210 + i, i[0]);
+      inject_tag(value, 1, 1, flips[i], -1);
+      way = model.tag_errors[COPY_MAIN][target.set].active ? model.tag_errors[COPY_MAIN][target.set].way : -1;
+      if (way != i)
+        fail($sformatf("test error: planted tag of set %0d in way %0d, expected %0d", target.set, way, i));
+      plant = new(first + i, value, 2'b11);
+      for (int c = 0; c < 2; c++)
+        plant.syndrome[c] = ecc_syndrome(c, 1, i / 2, i);
+      plants.push_back(plant);
+    end
+    check_faults($sformatf("%s, setup", phase));
+    scrub_run(phase, figure, 2, 1);
+  endtask
+
+  task automatic test_scrub_force();
+    scrub_banks("bank rows, errors in both copies", "scrub_bank_step_cycles", 0);
+    scrub_banks("bank rows, errors in one copy each", "scrub_copy_step_cycles", 1);
+    scrub_tags("tag sets behind replays", "scrub_tag_step_cycles");
+  endtask
+
+  // One run over several seeds, each from a reset of its own with the model and stimulus of
+  // that seed.
+  task automatic test_random_seeds();
+    int seeds;
+    longint since;
+    longint requests_before;
+    seeds = 1;
+    void'($value$plusargs("seeds=%d", seeds));
+    for (int k = 0; k < seeds; k++) begin
+      if (k > 0) begin
+        model_base = model_base + model.requests.size();
+        seed = seed + 1;
+        model = new(seed * 7919 + 17);
+        model.verbose = verbose;
+        random = new(longint'(seed) * 1000003 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0)));
+      end
+      since = cycle;
+      requests_before = accepted_total;
+      test_random();
+      $display("seed %0d: %0d requests in %0d cycles, model: %s", seed, accepted_total - requests_before, cycle - since,
+               model.coverage());
+    end
+  endtask
+
   // run selection and the end of the run
   initial begin
     rst_n = 1'b0;
@@ -2396,7 +2779,7 @@
       test_name = "workload";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
-    max_cycles = test_name == "latency" ? 140000 : 60000;
+    max_cycles = test_name == "latency" ? 140000 : test_name == "scrub_force" ? 120000 : 60000;
     void'($value$plusargs("max_cycles=%d", max_cycles));
     verbose = $test$plusargs("verbose");
     trace = $test$plusargs("trace");
@@ -2408,7 +2791,7 @@
       "workload": test_workload();
       "latency": test_latency();
       "miss_rate": test_miss_rate();
-      "random": test_random();
+      "random": test_random_seeds();
       "backpressure": test_backpressure();
       "reset": test_reset();
       "ecc_data": test_ecc_data();
@@ -2416,6 +2799,7 @@
       "lockstep": test_lockstep();
       "directed": test_directed();
       "event_loss": test_event_loss();
+      "scrub_force": test_scrub_force();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
