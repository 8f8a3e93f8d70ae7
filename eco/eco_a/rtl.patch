diff -ruN a/rtl/gap_measure.sv b/rtl/gap_measure.sv
--- a/rtl/gap_measure.sv
+++ b/rtl/gap_measure.sv
@@ -67,9 +67,17 @@
   logic [2:0][25:0] span;
   logic             break_second;
   logic             break_third;
+  logic [2:0]       short_frame;
+  logic [2:0]       short_before;
+  logic             short_last;
+
+  // A short frame belongs to no train, and the frame after it starts one.
+  assign short_before = {short_frame[1:0], 1'b0};
 
   for (genvar slot = 0; slot < 3; slot++) begin : g_slot
-    assign joins[slot] = slot_valid[slot] && slot_gap_valid[slot] && (slot_gap[slot] <= {4'd0, train_threshold});
+    assign short_frame[slot] = slot_valid[slot] && (slot_length[slot] < 16'd64);
+    assign joins[slot] = slot_valid[slot] && slot_gap_valid[slot] && (slot_gap[slot] <= {4'd0, train_threshold})
+                         && !short_frame[slot] && !short_before[slot];
     assign gap[slot] = slot_gap[slot][11:0];
     assign min_input[slot] = slot_valid[slot] ? slot_gap[slot][11:0] : 12'hFFF;
     assign length[slot] = {2'd0, slot_length[slot]};
@@ -79,6 +87,9 @@
   assign break_second = slot_valid[1] && !joins[1];
   assign break_third = slot_valid[2] && !joins[2];
 
+  // With the last frame of the cycle short, no train is left open.
+  assign short_last = short_frame[2] || (short_frame[1] && !slot_valid[2]) || (short_frame[0] && !slot_valid[1]);
+
   // Pairwise sums and extremes
   logic [17:0] length_01;
   logic [17:0] length_12;
@@ -212,11 +223,9 @@
   assign idle_close = live && !valid && (idle_count == idle_target);
 
   // Frame counts
-  logic [2:0] short_frame;
   logic [2:0] long_frame;
 
   for (genvar slot = 0; slot < 3; slot++) begin : g_count
-    assign short_frame[slot] = slot_valid[slot] && (slot_length[slot] < 16'd64);
     assign long_frame[slot] = slot_valid[slot] && (slot_length[slot] > 16'd1518);
   end
 
@@ -244,7 +253,7 @@
       first_valid <= slot_valid[0];
       first_joins <= joins[0];
       break_later <= break_second || break_third;
-      close_end <= abort_after || trail_close || running_close || idle_close;
+      close_end <= abort_after || trail_close || running_close || idle_close || short_last;
       count_valid_cycle <= live && valid;
       count_invalid_cycle <= live && !valid;
       count_frames <= 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
