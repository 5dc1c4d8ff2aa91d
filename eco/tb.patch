--- a/tb/tl1_ref_model.sv
+++ b/tb/tl1_ref_model.sv
@@ -146,12 +146,16 @@
   localparam int SCRUB_POSITIONS = SETS + 2 * SETS * WAYS;
 
   // clock cycles after the last scrub read at which the next target is overdue
-  localparam int SCRUB_TAG_FORCE = 1024;
-  localparam int SCRUB_BANK_FORCE = 2048;
+  localparam int SCRUB_TAG_FORCE = 512;
+  localparam int SCRUB_BANK_FORCE = 1024;
 
   // The read itself, its correction and its rewrite, beyond the force period.
   localparam int SCRUB_READ_CYCLES = 8;
 
+  // An overdue read acts only after a cycle in which its target was busy, which can cost one
+  // more cycle.
+  localparam int SCRUB_QUALIFIER_CYCLES = 1;
+
   // A fill beat delays a forced bank read by a cycle, or takes its rewrite cycle so that the row
   // is read again (three cycles).  Each completion, at most one a beat, takes an index slot.
   localparam int SCRUB_BANK_BEAT_CYCLES = 3;
@@ -208,7 +212,7 @@
     beat_cycles = SCRUB_TAG_BEAT_CYCLES;
     for (int position = from + 1; position <= to; position++) begin
       target = scrub_target(position);
-      total = total + scrub_force_cycles(position) + SCRUB_READ_CYCLES;
+      total = total + scrub_force_cycles(position) + SCRUB_READ_CYCLES + SCRUB_QUALIFIER_CYCLES;
       if (!target.tag)
         beat_cycles = SCRUB_BANK_BEAT_CYCLES;
     end
--- a/tb/tegmine_tl1_tb.sv
+++ b/tb/tegmine_tl1_tb.sv
@@ -945,8 +945,66 @@
     check_faults("workload");
   endtask
 
-  // An uncontended hit is answered in exactly seven cycles; then registers among reads, and the
-  // reserved-request count run past its largest value.
+  // A lone hit in an idle block, each from a reset of its own, swept over the cycles around the
+  // one in which the overdue scrub read of its target would act. For a tag set at interval 600
+  // the force count runs from the first cycle of req_ready, and a read forced at its end would
+  // meet a hit taken 6 cycles before the period is over. For a bank row at interval 2,000, reached
+  // by a walk at interval 1, it runs from the interval write, and the forced read and its rewrite
+  // cycle would meet hits taken 3 and 1 cycles before. An overdue read waits for a busy cycle, so
+  // the hit is answered in 7 cycles all the same.
+  task automatic lone_hit_sweep(bit bank_target, inout longint worst);
+    logic [36:0] line;
+    longint base;
+    longint number;
+    longint latency;
+    int interval;
+    int center;
+    string target;
+
+    interval = bank_target ? 2000 : 600;
+    center = bank_target ? SCRUB_BANK_FORCE - 2 : SCRUB_TAG_FORCE - 6;
+    target = "tag set";
+    if (bank_target)
+      target = "bank row";
+
+    // A fixed L2 delay keeps the walk's timing the same after every reset.
+    l2_pair_delay = 3;
+    for (int offset = center - 6; offset <= center + 6; offset++) begin
+      apply_reset(8);
+      configure(REG_SCRUB, bank_target ? 1 : interval);
+      line = address(5, 700 + offset, 0);
+      read(line);
+      wait_ready();
+      base = first_ready_cycle;
+      if (bank_target) begin
+        base = base + 600;
+        number = next_request();
+        configure(REG_SCRUB, interval, base);
+        wait_request(number);
+        if (accept_cycles[number] != base)
+          fail($sformatf("test error: interval write taken at cycle %0d, not %0d", accept_cycles[number], base));
+      end
+      wait_responses();
+
+      number = next_request();
+      read(other_half(line), base + offset);
+      wait_request(number);
+      if (accept_cycles[number] != base + offset)
+        fail($sformatf("test error: lone hit taken at cycle %0d, not %0d", accept_cycles[number], base + offset));
+      latency = response_cycles[number] - accept_cycles[number];
+      if (latency > worst)
+        worst = latency;
+      if (latency != 7)
+        fail($sformatf("lone hit %0d cycles into the wait for a %s at interval %0d: latency %0d cycles, expected 7",
+                       offset, target, interval, latency));
+    end
+    l2_pair_delay = 0;
+    check_faults($sformatf("lone hits, %s", target));
+  endtask
+
+  // An uncontended hit is answered in exactly seven cycles, also when an overdue scrub read
+  // waits; then registers among reads, and the reserved-request count run past its largest
+  // value.
   task automatic test_latency();
     logic [36:0] line;
     logic [36:0] lines [$];
@@ -974,8 +1032,12 @@
           fail($sformatf("hit latency %0d cycles, expected 7", latency));
       end
     end
+    lone_hit_sweep(0, worst);
+    lone_hit_sweep(1, worst);
     $display("FIGURE hit_latency_cycles %0d", worst);
 
+    start();
+
     // configuration writes, status reads and reserved requests among reads
     for (int i = 0; i < 24; i++)
       lines.push_back(random_line(60, 3, 0));
@@ -1905,6 +1967,33 @@
         fail($sformatf("cold-line pair took %0d miss requests", misses_total - earlier));
     end
 
+    // Every miss entry filling, then each line but the first read again once the first has
+    // retired. Each second read merges with its line's entry, whichever entry that is, instead of
+    // taking the free one, so no line is requested twice.
+    lines.delete();
+    for (int i = 0; i < entries; i++) begin
+      lines.push_back(address(32 + i, 135, i[0]));
+      l2_held_lines[line_of(lines[i])] = 1;
+    end
+    earlier = misses_total;
+    number = next_request();
+    foreach (lines[i])
+      read(lines[i]);
+    wait_misses(earlier + entries);
+    l2_release(line_of(lines[0]));
+    wait_request(number);
+    wait_cycles(16);
+    for (int i = 1; i < entries; i++)
+      read(other_half(lines[i]));
+    wait_accepted(next_request() - 1);
+    wait_cycles(20);
+    for (int i = 1; i < entries; i++)
+      l2_release(line_of(lines[i]));
+    wait_idle();
+    if (misses_total != earlier + entries)
+      fail($sformatf("second reads of lines in every entry: %0d miss requests, expected %0d", misses_total - earlier,
+                     entries));
+
     // Second review, case 2: a lookup held at compare just after a tag write to its set.  A misses
     // and evicts X, C reads X two requests behind A, and a queue held full by an earlier miss
     // holds C.  The queue fill (A and B taking its last two entries, give or take one) and the
@@ -2685,7 +2774,66 @@
     scrub_run(phase, figure, 2, 1);
   endtask
 
+  // Interval 0 holds the force count at 0, so a request in every cycle for well over a bank row's
+  // force period loses no cycle to the scrubber. After a non-zero interval is written, the count
+  // starts from 0 the cycle after the write's compare edge, and the first forced read acts one
+  // force period after the write's transfer. The response stream shows it as a gap 7 cycles
+  // after a lost index slot, or 4 after a held bank issue.
+  localparam int SCRUB_STOP_HITS = 2600;
+
+  task automatic scrub_stopped(string phase, bit bank_target);
+    logic [36:0] lines [$];
+    longint first;
+    longint written;
+    longint last;
+    longint gap;
+    int period;
+    int expected;
+
+    // The tag sets are walked at interval 1 first to reach a bank row.
+    start(bank_target ? 1 : 0);
+    if (bank_target) begin
+      wait_cycles(600);
+      configure(REG_SCRUB, 0);
+    end
+    l2_timing(20, 48);
+    for (int s = 8; s < 24; s++)
+      for (int t = 0; t < 4; t++)
+        lines.push_back(address(s, 1300 + t, 0));
+    foreach (lines[i])
+      read(lines[i]);
+    wait_idle();
+
+    first = next_request();
+    for (int i = 0; i < SCRUB_STOP_HITS; i++)
+      read(any_half(lines[random.below(lines.size())]));
+    written = next_request();
+    configure(REG_SCRUB, 32'hFFFF);
+    period = bank_target ? SCRUB_BANK_FORCE : SCRUB_TAG_FORCE;
+    for (int i = 0; i < period + 200; i++)
+      read(any_half(lines[random.below(lines.size())]));
+    last = next_request() - 1;
+    wait_request(last);
+
+    if (response_cycles[written] - response_cycles[first] != written - first)
+      fail($sformatf("%s: %0d cycles lost in %0d hits at interval 0", phase,
+                     response_cycles[written] - response_cycles[first] - (written - first), written - first));
+    gap = -1;
+    for (longint n = written + 1; n <= last && gap < 0; n++)
+      if (response_cycles[n] != response_cycles[n - 1] + 1)
+        gap = response_cycles[n - 1] + 1 - accept_cycles[written];
+    expected = period + (bank_target ? 4 : 7);
+    $display("%s: first response gap %0d cycles after the interval write", phase, gap);
+    if (gap != expected)
+      fail($sformatf("%s: first response gap %0d cycles after the interval write, expected %0d", phase, gap,
+                     expected));
+    wait_idle();
+    check_faults(phase);
+  endtask
+
   task automatic test_scrub_force();
+    scrub_stopped("interval 0, tag set", 0);
+    scrub_stopped("interval 0, bank row", 1);
     scrub_banks("bank rows, errors in both copies", "scrub_bank_step_cycles", 0);
     scrub_banks("bank rows, errors in one copy each", "scrub_copy_step_cycles", 1);
     scrub_tags("tag sets behind replays", "scrub_tag_step_cycles");
