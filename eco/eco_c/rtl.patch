diff -ruN a/rtl/gap_measure.sv b/rtl/gap_measure.sv
--- a/rtl/gap_measure.sv
+++ b/rtl/gap_measure.sv
@@ -217,7 +217,8 @@
 
   for (genvar slot = 0; slot < 3; slot++) begin : g_count
     assign short_frame[slot] = slot_valid[slot] && (slot_length[slot] < 16'd64);
-    assign long_frame[slot] = slot_valid[slot] && (slot_length[slot] > 16'd1518);
+    // A tagged frame of the Ethernet maximum, 1522 octets, is not long.
+    assign long_frame[slot] = slot_valid[slot] && (slot_length[slot] > 16'd1522);
   end
 
   // ----------------------------------------------------------------
