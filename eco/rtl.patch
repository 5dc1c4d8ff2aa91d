--- a/rtl/tl1_scrubber.sv
+++ b/rtl/tl1_scrubber.sv
@@ -2,9 +2,10 @@
 // 64 tag sets in the first 64 cycles, with correctly coded zeros. It then walks the 64 tag sets
 // and the 512 bank rows, one read each time the scrub interval's count of idle cycles is reached,
 // and has a row rewritten when its read found an error and no fill has written it since. A read
-// falls overdue 1,024 cycles after the last one for a tag set, or 2,048 for a bank row, and is
-// then forced: it takes the index slot ahead of requests, or holds every bank read in its read
-// and rewrite cycles. Only state that both copies share moves the walk, never an ECC result.
+// falls overdue 512 cycles after the last one for a tag set, or 1,024 for a bank row, and is
+// then forced once its target was busy in the previous cycle: it takes the index slot ahead of
+// requests, or holds every bank read in its read and rewrite cycles. Only state that both copies
+// share moves the walk, never an ECC result.
 
 module tl1_scrubber (
   input  logic        clk,
@@ -63,6 +64,7 @@
   logic       rewrite;
   logic       last_position;
   logic       forced;
+  logic       pressed;
   logic       period_end;
 
   always_comb begin
@@ -75,10 +77,13 @@
     bank_row = bank_position[8:1];
     target_free = target_tag ? tag_slot_free : bank_free[target_bank];
     forced = overdue && active;
-    due = state == STATE_IDLE && active && (forced || idle_count >= interval - 16'd1);
-    period_end = force_count == (target_tag ? 11'd1019 : 11'd2043);
-    tag_force = state == STATE_IDLE && forced && target_tag;
-    bank_hold = forced && ((state == STATE_IDLE && !target_tag) || state == STATE_CHECK);
+    // An overdue read after a free cycle waits for the interval instead, so that a lone
+    // request in an idle block never meets a forced read. Under load no cycle is free.
+    pressed = forced && !idle_seen;
+    due = state == STATE_IDLE && active && (pressed || idle_count >= interval - 16'd1);
+    period_end = force_count == (target_tag ? 11'd507 : 11'd1019);
+    tag_force = state == STATE_IDLE && pressed && target_tag;
+    bank_hold = (state == STATE_IDLE && !target_tag && pressed) || (state == STATE_CHECK && forced);
     rewrite = state == STATE_CHECK && data_error && !fill_hit_row;
     tag_request = due && target_tag;
     bank_request[0] = ((due && !target_tag) || rewrite) && !target_bank;
@@ -99,7 +104,7 @@
 
     // Idle cycles since the last read, counted from the state rather than the read itself to
     // keep the bank's free test off this path. The count starts four cycles after a read, so
-    // the end counts are 1,019 and 2,043 for a forced read 1,024 or 2,048 cycles after the last
+    // the end counts are 507 and 1,019 for a forced read 512 or 1,024 cycles after the last
     // one. The overdue flag stays set until the walk steps, so a read or rewrite that a fill or
     // a tag write turned away is forced again at once.
     if (rst || !active) begin
