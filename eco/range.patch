diff --git a/rtl/pfu.sv b/rtl/pfu.sv
index aa5ad2c..4b68d6e 100644
--- a/rtl/pfu.sv
+++ b/rtl/pfu.sv
@@ -75,7 +75,7 @@ module pfu #(
   output logic [7:0]   scan_out
 );
 
-  localparam int REVISION = 0;
+  localparam int REVISION = 1;
 
   // resets
   logic reset;
@@ -298,7 +298,11 @@ module pfu #(
   logic [DEPTH-1:0] issue_match;
   logic [DEPTH-1:0] read_match;
   logic [DEPTH-1:0] release_clear;
+  logic             release_clear_range;
+  logic [2:0]       release_clear_index;
   logic [DEPTH-1:0] slot_in_progress;
+  logic [DEPTH-1:0] range_in_progress;
+  logic [2:0]       range_progress_index;
 
   logic             decision_valid;
   logic [DEPTH-1:0] decision_match;
@@ -370,7 +374,11 @@ module pfu #(
     .issue_match             (issue_match),
     .read_match              (read_match),
     .release_clear           (release_clear),
+    .release_clear_range     (release_clear_range),
+    .release_clear_index     (release_clear_index),
     .slot_in_progress        (slot_in_progress),
+    .range_in_progress       (range_in_progress),
+    .range_progress_index    (range_progress_index),
     .decision_valid          (decision_valid),
     .decision_match          (decision_match),
     .decision_write          (decision_write),
@@ -471,7 +479,11 @@ module pfu #(
     .issue_match             (issue_match),
     .read_match              (read_match),
     .release_clear           (release_clear),
+    .release_clear_range     (release_clear_range),
+    .release_clear_index     (release_clear_index),
     .slot_in_progress        (slot_in_progress),
+    .range_in_progress       (range_in_progress),
+    .range_progress_index    (range_progress_index),
     .decision_valid          (decision_valid),
     .decision_match          (decision_match),
     .decision_write          (decision_write),
diff --git a/rtl/pfu_lookup.sv b/rtl/pfu_lookup.sv
index 6556417..e990686 100644
--- a/rtl/pfu_lookup.sv
+++ b/rtl/pfu_lookup.sv
@@ -54,7 +54,11 @@ module pfu_lookup #(
   input  logic [TRACKER_DEPTH-1:0] issue_match,
   input  logic [TRACKER_DEPTH-1:0] read_match,
   input  logic [TRACKER_DEPTH-1:0] release_clear,
+  input  logic                     release_clear_range,
+  input  logic [2:0]               release_clear_index,
   input  logic [TRACKER_DEPTH-1:0] slot_in_progress,
+  input  logic [TRACKER_DEPTH-1:0] range_in_progress,
+  input  logic [2:0]               range_progress_index,
 
   output logic                     decision_valid,
   output logic [TRACKER_DEPTH-1:0] decision_match,
@@ -198,8 +202,10 @@ module pfu_lookup #(
   logic [3:0] bypass_tag_next;
   logic [3:0] bypass_sharers_next;
   logic [3:0] bypass_release_next;
+  logic       clear_other_page;
 
   assign capture_load = edge_odd & read_valid;
+  assign clear_other_page = release_clear_range & (read_miss[4:2] != release_clear_index);
   assign decided_same_set = decided & decided_write & (decided_miss[9:2] == read_miss[9:2]);
 
   for (genvar w = 0; w < 4; w++) begin : g_bypass
@@ -240,7 +246,7 @@ module pfu_lookup #(
       capture_source <= read_source;
       capture_home <= read_home;
       capture_window <= read_window;
-      capture_slots <= (read_slots | read_match) & ~release_clear;
+      capture_slots <= (read_slots | read_match) & ~(clear_other_page ? '0 : release_clear);
       bypass_tag <= bypass_tag_next;
       bypass_tag_hit <= decided_miss[39:10] == read_miss[39:10];
       bypass_sharers <= bypass_sharers_next;
@@ -305,7 +311,7 @@ module pfu_lookup #(
 
   assign resident = capture_window & (bypass_resident ? bypass_resident_value : capture_resident);
   assign parked = |capture_slots;
-  assign in_progress = |(capture_slots & slot_in_progress);
+  assign in_progress = |(capture_slots & slot_in_progress) | (|(capture_slots & range_in_progress) & (capture_miss[4:2] == range_progress_index));
   assign client_bit = 64'd1 << capture_miss[45:40];
 
   logic       decide_write;
diff --git a/rtl/pfu_tracker.sv b/rtl/pfu_tracker.sv
index 306e771..edeb0cf 100644
--- a/rtl/pfu_tracker.sv
+++ b/rtl/pfu_tracker.sv
@@ -29,7 +29,11 @@ module pfu_tracker #(
   output logic [TRACKER_DEPTH-1:0] issue_match,
   output logic [TRACKER_DEPTH-1:0] read_match,
   output logic [TRACKER_DEPTH-1:0] release_clear,
+  output logic                     release_clear_range,
+  output logic [2:0]               release_clear_index,
   output logic [TRACKER_DEPTH-1:0] slot_in_progress,
+  output logic [TRACKER_DEPTH-1:0] range_in_progress,
+  output logic [2:0]               range_progress_index,
 
   input  logic                     decision_valid,
   input  logic [TRACKER_DEPTH-1:0] decision_match,
@@ -100,14 +104,37 @@ module pfu_tracker #(
   logic             slot_residency [DEPTH];
   logic [15:0]      slot_acks [DEPTH];
   logic [DEPTH-1:0] slot_older [DEPTH];
+  logic [4:0]       slot_step [DEPTH];
+  logic [4:0]       slot_next [DEPTH];
 
   logic [DEPTH-1:0] busy;
   logic [DEPTH-1:0] queued;
+  logic [DEPTH-1:0] range_slot;
+  logic [DEPTH-1:0] range_releasing;
+  logic [DEPTH-1:0] aging;
+  logic [DEPTH-1:0] startable;
 
+  // a range page is in progress from the start of its way 0 step until its way 3 step
+  // has written, and only one range page may be in progress at a time
   for (genvar s = 0; s < DEPTH; s++) begin : g_status
     assign busy[s] = slot_state[s] != SLOT_FREE;
     assign queued[s] = slot_state[s] == SLOT_QUEUED;
-    assign slot_in_progress[s] = slot_state[s] == SLOT_ACTIVE;
+    assign range_slot[s] = busy[s] & slot_size[s];
+    assign range_releasing[s] = range_slot[s] & (slot_state[s] == SLOT_ACTIVE);
+    assign slot_in_progress[s] = ~slot_size[s] & (slot_state[s] == SLOT_ACTIVE);
+    assign range_in_progress[s] = range_releasing[s] | (range_slot[s] & queued[s] & (slot_step[s][1:0] != 2'd0));
+    assign aging[s] = queued[s] | range_releasing[s];
+
+    // a range offers its next step while the current one is in the engine, so the
+    // next can start on the edge at which the current one writes
+    assign startable[s] = queued[s] | (range_releasing[s] & (slot_step[s] != 5'd31));
+    assign slot_next[s] = slot_step[s] + 5'(range_releasing[s]);
+  end
+
+  always_comb begin
+    range_progress_index = '0;
+    for (int s = 0; s < DEPTH; s++)
+      range_progress_index = range_progress_index | (range_in_progress[s] ? slot_step[s][4:2] : 3'd0);
   end
 
   always_comb begin
@@ -149,7 +176,8 @@ module pfu_tracker #(
   logic [DEPTH-1:0] install;
 
   for (genvar s = 0; s < DEPTH; s++) begin : g_offer
-    assign offer_same[s] = busy[s] & (slot_page[s] == offer_page);
+    assign offer_same[s] = busy[s] & (slot_page[s][39:5] == offer_page[39:5]) &
+                           ((slot_size[s] | offer_size) | (slot_page[s][4:0] == offer_page[4:0]));
   end
 
   assign offer_blocked = |offer_same;
@@ -187,11 +215,16 @@ module pfu_tracker #(
   logic offer_issue_hit;
   logic offer_read_hit;
 
-  assign offer_issue_hit = offer_page == issue_page;
-  assign offer_read_hit = offer_page == read_page;
+  assign offer_issue_hit = (offer_page[39:5] == issue_page[39:5]) & (offer_size | (offer_page[4:0] == issue_page[4:0]));
+  assign offer_read_hit = (offer_page[39:5] == read_page[39:5]) & (offer_size | (offer_page[4:0] == read_page[4:0]));
 
+  // a range slot matches the pages of its range whose own steps are not all made
   for (genvar s = 0; s < DEPTH; s++) begin : g_match
-    assign issue_match[s] = (busy[s] & (slot_page[s] == issue_page)) | (install[s] & ~edge_odd & offer_issue_hit);
+    logic slot_hit;
+
+    assign slot_hit = (slot_page[s][39:5] == issue_page[39:5]) &
+                      (slot_size[s] ? (issue_page[4:2] >= slot_step[s][4:2]) : (slot_page[s][4:0] == issue_page[4:0]));
+    assign issue_match[s] = (busy[s] & slot_hit) | (install[s] & ~edge_odd & offer_issue_hit);
     assign read_match[s] = install[s] & edge_odd & offer_read_hit;
   end
 
@@ -350,6 +383,8 @@ module pfu_tracker #(
   logic             read_residency;
   logic             read_forward;
   logic             read_value;
+  logic             read_range;
+  logic             read_last;
 
   logic             write_busy;
   logic [INDEX-1:0] write_slot;
@@ -361,6 +396,8 @@ module pfu_tracker #(
   logic [127:0]     write_data;
   logic             write_value;
   logic [63:0]      write_sharers;
+  logic             write_range;
+  logic             write_last;
 
   logic             handoff;
   logic [127:0]     last_data;
@@ -391,19 +428,28 @@ module pfu_tracker #(
   assign engine_free = write_busy ? write_go : (read_busy ? read_go : 1'b1);
 
   assign added = decision_valid & decision_add ? 64'd1 << decision_client : '0;
-  assign added_to_read = decision_match[read_slot];
-  assign added_to_write = decision_match[write_slot];
+  assign added_to_read = decision_match[read_slot] & ~read_range;
+  assign added_to_write = decision_match[write_slot] & ~write_range;
 
+  // a range writes the eight bits of its home pages here in one word
   assign read_base = read_forward ? last_data : capture_word;
-  assign read_mask = 128'd1 << read_release_page[8:2];
+  assign read_mask = read_range ? 128'hff << {read_release_page[8:5], 3'd0} : 128'd1 << read_release_page[8:2];
   assign read_data = read_value ? read_base | read_mask : read_base & ~read_mask;
   assign read_sharers = (read_hit ? capture_sharers[read_way] : '0) | (added_to_read ? added : '0);
 
+  // clients added to the range page in progress wait here for its last step
+  logic        range_add;
+  logic [63:0] range_added;
+
+  assign range_add = |(decision_match & range_slot);
+
   // the one release write of the edge
   logic             release_write;
   logic [INDEX-1:0] released_slot;
   logic [63:0]      released_sharers;
   logic [39:0]      released_page;
+  logic             released_range;
+  logic             released_last;
 
   assign release_write = write_go | read_go;
 
@@ -418,6 +464,8 @@ module pfu_tracker #(
       released_slot = write_slot;
       released_page = write_page;
       released_sharers = write_sharers | (added_to_write ? added : '0);
+      released_range = write_range;
+      released_last = write_last;
     end else begin
       release_write_tag = read_go & read_hit;
       release_write_way = read_way;
@@ -428,17 +476,53 @@ module pfu_tracker #(
       released_slot = read_slot;
       released_page = read_release_page;
       released_sharers = read_sharers;
+      released_range = read_range;
+      released_last = read_last;
     end
   end
 
+  logic        range_handover;
+  logic [63:0] handed_sharers;
+
+  assign range_handover = released_range & released_last;
+  assign handed_sharers = released_sharers | (range_handover ? range_added | (range_add ? added : '0) : '0);
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      range_added <= '0;
+    else if (release_write && range_handover)
+      range_added <= '0;
+    else if (range_add)
+      range_added <= range_added | added;
+  end
+
+  // low bits of a range's home page
+  logic [1:0] released_hash;
+  logic [39:0] handed_page;
+
+  always_comb begin
+    released_hash = '0;
+    for (int g = 1; g < 20; g++)
+      released_hash = released_hash ^ released_page[2*g +: 2];
+  end
+
+  assign handed_page = released_range ? {released_page[39:2], cfg_die ^ released_hash} : released_page;
+
   assign release_write_bank = released_page[18:17];
   assign release_write_word = released_page[16:9];
   assign release_write_bit = released_page[8:2];
 
+  // a range step clears the match only at the last step of its page, and only in lookups of that page
+  logic [DEPTH-1:0] step_done;
+
   for (genvar s = 0; s < DEPTH; s++) begin : g_clear
-    assign release_clear[s] = release_write & (released_slot == INDEX'(s));
+    assign step_done[s] = release_write & (released_slot == INDEX'(s));
+    assign release_clear[s] = step_done[s] & (~released_range | released_last);
   end
 
+  assign release_clear_range = released_range;
+  assign release_clear_index = released_page[4:2];
+
   // release scheduler, odd edges only
   localparam int CLASSES = 5;
   localparam int NO_ENTRY = 4;
@@ -503,7 +587,10 @@ module pfu_tracker #(
 
     assign release_way = slot_entry[s] & pending & pending_tag & (pending_way == slot_way[s]);
     assign residency_clash = slot_residency[s] & pending & pending_residency & (pending_bank == slot_page[s][18:17]) & (pending_word != slot_page[s][16:9]);
-    assign prepared[s] = queued[s] & ~release_way & ~residency_clash;
+    logic page_wait;
+
+    assign page_wait = slot_size[s] & (slot_next[s][1:0] == 2'd0) & |(range_in_progress & ~(DEPTH'(1) << s));
+    assign prepared[s] = startable[s] & ~release_way & ~residency_clash & ~page_wait;
   end
 
   for (genvar c = 0; c < CLASSES; c++) begin : g_class
@@ -725,9 +812,13 @@ module pfu_tracker #(
       read_residency <= 1'b0;
       read_forward <= 1'b0;
       read_value <= 1'b0;
+      read_range <= 1'b0;
+      read_last <= 1'b0;
     end else begin
       read_slot <= start_slot;
-      read_release_page <= slot_page[start_slot];
+      read_release_page <= slot_size[start_slot] ? {slot_page[start_slot][39:5], slot_next[start_slot][4:2], 2'b00} : slot_page[start_slot];
+      read_range <= slot_size[start_slot];
+      read_last <= slot_next[start_slot][1:0] == 2'd3;
       read_table <= slot_entry[start_slot];
       read_set <= slot_set[start_slot];
       read_way <= slot_way[start_slot];
@@ -765,6 +856,8 @@ module pfu_tracker #(
       write_data <= '0;
       write_value <= 1'b0;
       write_sharers <= '0;
+      write_range <= 1'b0;
+      write_last <= 1'b0;
     end else if (read_park) begin
       write_slot <= read_slot;
       write_page <= read_release_page;
@@ -775,6 +868,8 @@ module pfu_tracker #(
       write_data <= read_data;
       write_value <= read_value;
       write_sharers <= read_sharers;
+      write_range <= read_range;
+      write_last <= read_last;
     end else if (added_to_write) begin
       write_sharers <= write_sharers | added;
     end
@@ -821,8 +916,8 @@ module pfu_tracker #(
       release_page <= '0;
       release_sharers <= '0;
     end else begin
-      release_page <= released_page;
-      release_sharers <= released_sharers;
+      release_page <= handed_page;
+      release_sharers <= handed_sharers;
     end
   end
 
@@ -835,7 +930,7 @@ module pfu_tracker #(
     logic entry_clock;
     logic ack_clock_slot;
 
-    assign record = decision_valid & decision_record & decision_match[s];
+    assign record = decision_valid & decision_record & decision_match[s] & ~slot_size[s];
     assign acked = ack_good & (ack_slot == 5'(s));
 
     always_ff @(posedge clk) begin
@@ -856,8 +951,10 @@ module pfu_tracker #(
             if (start && start_slot == INDEX'(s))
               slot_state[s] <= SLOT_ACTIVE;
           SLOT_ACTIVE:
-            if (release_clear[s])
-              slot_state[s] <= SLOT_FREE;
+            if (start && start_slot == INDEX'(s))
+              slot_state[s] <= SLOT_ACTIVE;
+            else if (step_done[s])
+              slot_state[s] <= slot_size[s] && slot_step[s] != 5'd31 ? SLOT_QUEUED : SLOT_FREE;
           default:
             slot_state[s] <= SLOT_FREE;
         endcase
@@ -882,7 +979,7 @@ module pfu_tracker #(
       if (reset)
         slot_older[s] <= '0;
       else if (acked && ack_complete)
-        slot_older[s] <= queued;
+        slot_older[s] <= aging;
       else if (ack_complete)
         slot_older[s][ack_slot[INDEX-1:0]] <= 1'b0;
     end
@@ -919,7 +1016,7 @@ module pfu_tracker #(
         entry <= offer_entry & offer_local & (offer_set == offer_page[9:2]);
         set <= offer_set;
         way <= offer_way;
-        residency <= offer_local & offer_window;
+        residency <= offer_window & (offer_size | offer_local);
       end else begin
         entry <= 1'b1;
         set <= decision_set;
@@ -941,14 +1038,33 @@ module pfu_tracker #(
         acks <= ack_merged;
     end
 
+    // release step of a range: home page in 4:2, way in 1:0
+    logic       step_clock;
+    logic [4:0] step;
+
+    pfu_clock_gate u_step_gate (
+      .clk         (clk),
+      .enable      (install[s] | step_done[s] | reset),
+      .test_enable (scan_en),
+      .gated_clk   (step_clock)
+    );
+
+    always_ff @(posedge step_clock) begin
+      if (reset || install[s])
+        step <= '0;
+      else
+        step <= step + 5'd1;
+    end
+
     assign slot_page[s] = page;
     assign slot_size[s] = size;
     assign slot_unmap[s] = unmap;
-    assign slot_entry[s] = entry;
-    assign slot_set[s] = set;
-    assign slot_way[s] = way;
-    assign slot_residency[s] = residency;
+    assign slot_entry[s] = entry | size;
+    assign slot_set[s] = size ? {page[9:5], slot_next[s][4:2]} : set;
+    assign slot_way[s] = size ? slot_next[s][1:0] : way;
+    assign slot_residency[s] = residency & (~size | (slot_next[s] == 5'd0));
     assign slot_acks[s] = acks;
+    assign slot_step[s] = step;
   end
 
   // counters
@@ -961,7 +1077,7 @@ module pfu_tracker #(
       count_invalidation <= 1'b0;
     end else begin
       count_resolution <= transfer;
-      count_range <= transfer & offer_size;
+      count_range <= 1'b0;
       count_release <= release_write_tag;
       count_stale_ack <= ack_held & ~ack_good;
       count_invalidation <= sent;
