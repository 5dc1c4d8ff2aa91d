diff -ruN a/rtl/tl1_copy.sv b/rtl/tl1_copy.sv
--- a/rtl/tl1_copy.sv
+++ b/rtl/tl1_copy.sv
@@ -57,8 +57,11 @@
   logic        scrub_bank_write;
   logic [7:0]  scrub_bank_row;
   logic [1:0]  bank_free;
+  logic        scrub_tag_force;
+  logic        scrub_bank_hold;
   logic        data_error;
   logic [15:0] scrub_interval;
+  logic        scrub_active;
 
   // Intake to tag lookup
   logic        request_valid;
@@ -102,6 +105,7 @@
   logic [1:0]  poison_way;
   logic        slot_free;
   logic        scrub_done;
+  logic        scrub_dropped;
 
   // Injection and events
   logic        tag_inject_armed;
@@ -135,6 +139,7 @@
 
   // Issue and response
   logic         credit;
+  logic         issue_allowed;
   logic         issue_valid;
   logic [1:0]   issue_type;
   logic [5:0]   issue_id;
@@ -173,6 +178,7 @@
     .snapshot                 (snapshot),
     .snapshot_pop             (snapshot_pop),
     .scrub_interval           (scrub_interval),
+    .scrub_active             (scrub_active),
     .data_inject_armed        (data_inject_armed),
     .data_inject_word         (data_inject_word),
     .data_inject_mask         (data_inject_mask),
@@ -217,9 +223,11 @@
     .invalidate_set          (invalidate_set),
     .invalidate_way          (invalidate_way),
     .scrub_valid             (scrub_tag_request),
+    .scrub_force             (scrub_tag_force),
     .scrub_set               (scrub_tag_set),
     .slot_free               (slot_free),
     .scrub_done              (scrub_done),
+    .scrub_dropped           (scrub_dropped),
     .s2_line                 (s2_line),
     .s3_set                  (s3_set),
     .match_found             (match_found),
@@ -293,6 +301,9 @@
     .miss_id         (miss_id)
   );
 
+  // A forced bank scrub holds every read in its read and rewrite cycles
+  assign issue_allowed = credit && !scrub_bank_hold;
+
   tl1_order_queue #(
     .MISS_ENTRIES (MISS_ENTRIES),
     .QUEUE_DEPTH  (QUEUE_DEPTH)
@@ -316,7 +327,7 @@
     .beat_write   (|fill_write),
     .beat_id      (beat_id),
     .beat_number  (beat_number),
-    .credit       (credit),
+    .credit       (issue_allowed),
     .issue_valid  (issue_valid),
     .issue_type   (issue_type),
     .issue_id     (issue_id),
@@ -379,6 +390,7 @@
     .clk            (clk),
     .rst            (rst),
     .interval       (scrub_interval),
+    .active         (scrub_active),
     .init_active    (init_active),
     .init_tags      (init_tags),
     .init_row       (init_row),
@@ -386,10 +398,13 @@
     .tag_set        (scrub_tag_set),
     .tag_slot_free  (slot_free),
     .tag_done       (scrub_done),
+    .tag_dropped    (scrub_dropped),
+    .tag_force      (scrub_tag_force),
     .bank_request   (scrub_bank_request),
     .bank_write     (scrub_bank_write),
     .bank_row       (scrub_bank_row),
     .bank_free      (bank_free),
+    .bank_hold      (scrub_bank_hold),
     .data_error     (data_error),
     .fill_write     (fill_write),
     .fill_row       (fill_row)
diff -ruN a/rtl/tl1_intake.sv b/rtl/tl1_intake.sv
--- a/rtl/tl1_intake.sv
+++ b/rtl/tl1_intake.sv
@@ -34,6 +34,7 @@
   input  logic         snapshot_pop,
 
   output logic [15:0]  scrub_interval,
+  output logic         scrub_active,
   output logic         data_inject_armed,
   output logic [1:0]   data_inject_word,
   output logic [71:0]  data_inject_mask,
@@ -170,6 +171,7 @@
 
     if (rst) begin
       scrub_interval <= 16'd256;
+      scrub_active <= 1'b1;
       fault_mask <= '0;
       data_inject_armed <= 1'b0;
       tag_inject_armed <= 1'b0;
@@ -177,6 +179,7 @@
     end else begin
       if (configure && register_number == 5'd0) begin
         scrub_interval <= register_value[15:0];
+        scrub_active <= register_value[15:0] != '0;
       end
       if (configure && register_number == 5'd1) begin
         fault_mask <= register_value[1:0];
diff -ruN a/rtl/tl1_scrubber.sv b/rtl/tl1_scrubber.sv
--- a/rtl/tl1_scrubber.sv
+++ b/rtl/tl1_scrubber.sv
@@ -1,13 +1,17 @@
 // Initialization and scrubber of one copy. After reset it writes all 256 bank rows, and the
 // 64 tag sets in the first 64 cycles, with correctly coded zeros. It then walks the 64 tag sets
 // and the 512 bank rows, one read each time the scrub interval's count of idle cycles is reached,
-// and has a row rewritten when its read found an error and no fill has written it since.
+// and has a row rewritten when its read found an error and no fill has written it since. A read
+// falls overdue 1,024 cycles after the last one for a tag set, or 2,048 for a bank row, and is
+// then forced: it takes the index slot ahead of requests, or holds every bank read in its read
+// and rewrite cycles. Only state that both copies share moves the walk, never an ECC result.
 
 module tl1_scrubber (
   input  logic        clk,
   input  logic        rst,
 
   input  logic [15:0] interval,
+  input  logic        active,
 
   output logic        init_active,
   output logic        init_tags,
@@ -17,11 +21,14 @@
   output logic [5:0]  tag_set,
   input  logic        tag_slot_free,
   input  logic        tag_done,
+  input  logic        tag_dropped,
+  output logic        tag_force,
 
   output logic [1:0]  bank_request,
   output logic        bank_write,
   output logic [7:0]  bank_row,
   input  logic [1:0]  bank_free,
+  output logic        bank_hold,
   input  logic        data_error,
 
   input  logic [1:0]  fill_write,
@@ -43,6 +50,8 @@
   logic        fill_hit_row;
   logic        idle_seen;
   logic        advance;
+  logic [10:0] force_count;
+  logic        overdue;
 
   // Walk over the tag sets, then over the bank rows with the banks alternating
   logic       target_tag;
@@ -52,6 +61,8 @@
   logic       due;
   logic       rewrite;
   logic       last_position;
+  logic       forced;
+  logic       period_end;
 
   always_comb begin
     init_active = state == STATE_INIT;
@@ -62,7 +73,11 @@
     tag_set = position[5:0];
     bank_row = bank_position[8:1];
     target_free = target_tag ? tag_slot_free : bank_free[target_bank];
-    due = state == STATE_IDLE && interval != '0 && idle_count >= interval - 16'd1;
+    forced = overdue && active;
+    due = state == STATE_IDLE && active && (forced || idle_count >= interval - 16'd1);
+    period_end = force_count == (target_tag ? 11'd1019 : 11'd2043);
+    tag_force = state == STATE_IDLE && forced && target_tag;
+    bank_hold = forced && ((state == STATE_IDLE && !target_tag) || state == STATE_CHECK);
     rewrite = state == STATE_CHECK && data_error && !fill_hit_row;
     tag_request = due && target_tag;
     bank_request[0] = ((due && !target_tag) || rewrite) && !target_bank;
@@ -78,6 +93,24 @@
     // Idle cycles are counted one cycle late, off the issue path
     idle_seen <= target_free;
 
+    // Idle cycles since the last read, counted from the state rather than the read itself to
+    // keep the bank's free test off this path. The count starts four cycles after a read, so
+    // the end counts are 1,019 and 2,043 for a forced read 1,024 or 2,048 cycles after the last
+    // one. The overdue flag stays set until the walk steps, so a read or rewrite that a fill or
+    // a tag write turned away is forced again at once.
+    if (rst || !active) begin
+      force_count <= '0;
+      overdue <= 1'b0;
+    end else if (state != STATE_IDLE) begin
+      force_count <= '0;
+    end else if (!overdue) begin
+      if (period_end) begin
+        overdue <= 1'b1;
+      end else begin
+        force_count <= force_count + 11'd1;
+      end
+    end
+
     if (rst) begin
       state <= STATE_INIT;
       init_row <= '0;
@@ -101,7 +134,10 @@
         STATE_TAG: begin
           idle_count <= '0;
           if (tag_done) begin
-            position <= last_position ? '0 : position + 10'd1;
+            if (!tag_dropped) begin
+              position <= last_position ? '0 : position + 10'd1;
+              overdue <= 1'b0;
+            end
             state <= STATE_IDLE;
           end
         end
@@ -110,14 +146,16 @@
           state <= STATE_CHECK;
         end
         STATE_CHECK: begin
-          // A rewrite that finds the bank taken is retried from a fresh read. The step is
-          // taken a cycle later, off the issue path.
-          advance <= !rewrite || bank_free[target_bank];
+          // A row whose rewrite cycle found the bank taken is read again, whether or not it
+          // needs the rewrite, so that both copies step together. The step is taken a cycle
+          // later, off the issue path.
+          advance <= bank_free[target_bank];
           state <= STATE_NEXT;
         end
         default: begin
           if (advance) begin
             position <= last_position ? '0 : position + 10'd1;
+            overdue <= 1'b0;
           end
           state <= STATE_IDLE;
         end
diff -ruN a/rtl/tl1_tag_lookup.sv b/rtl/tl1_tag_lookup.sv
--- a/rtl/tl1_tag_lookup.sv
+++ b/rtl/tl1_tag_lookup.sv
@@ -34,9 +34,11 @@
   input  logic [1:0]           invalidate_way,
 
   input  logic                 scrub_valid,
+  input  logic                 scrub_force,
   input  logic [5:0]           scrub_set,
   output logic                 slot_free,
   output logic                 scrub_done,
+  output logic                 scrub_dropped,
 
   output logic [30:0]          s2_line,
   output logic [5:0]           s3_set,
@@ -139,7 +141,7 @@
     .write_data   (macro_write_data[1])
   );
 
-  // Index stage, in priority order
+  // Index stage, in priority order. An overdue scrub goes ahead of requests and replays.
   logic [1:0] requests_in_flight;
   logic       request_allowed;
   logic       invalidate_ready;
@@ -151,8 +153,8 @@
     request_allowed = request_valid && (queue_free > FREE_BITS'(requests_in_flight));
     invalidate_ready = invalidate_pending && !invalidate_in_flight;
 
-    request_take = !complete_valid && !invalidate_ready && request_allowed;
-    slot_free = !complete_valid && !invalidate_ready && !request_allowed;
+    request_take = !complete_valid && !invalidate_ready && request_allowed && !scrub_force;
+    slot_free = !complete_valid && !invalidate_ready && (!request_allowed || scrub_force);
     s0_valid = complete_valid || invalidate_ready || request_allowed || scrub_valid;
 
     s0_op = '0;
@@ -164,7 +166,7 @@
       s0_op.poison = complete_poison;
     end else if (invalidate_ready) begin
       s0_op = invalidate_op;
-    end else if (request_allowed) begin
+    end else if (request_allowed && !scrub_force) begin
       s0_op.kind = OP_REQUEST;
       s0_op.req_type = request_type;
       s0_op.addr = request_addr;
@@ -295,6 +297,7 @@
     poison = invalidate_done;
     poison_way = s3_op.way;
     scrub_done = s3_valid && s3_op.kind == OP_SCRUB;
+    scrub_dropped = scrub_done && stale;
 
     // Tag write of the acting operation
     write_target = allocate || complete_done || invalidate_done;
