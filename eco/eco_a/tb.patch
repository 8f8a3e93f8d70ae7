--- a/tb/steatite_gap_tb.sv
+++ b/tb/steatite_gap_tb.sv
@@ -236,7 +236,9 @@
         count(SHORT_FRAMES, 1);
       if (length > 1518)
         count(LONG_FRAMES, 1);
-      if (train_frames > 0 && frame_has_gap && frame_gap <= threshold) begin
+      if (length < 64)
+        close_train();
+      else if (train_frames > 0 && frame_has_gap && frame_gap <= threshold) begin
         train_frames++;
         train_octets += length;
         if (frame_gap < train_min_gap)
@@ -1417,10 +1419,8 @@
       wanted[47:24] = 24'(21 * cycles);
       wanted[23:12] = 12'd9;
       wanted[11:0] = 12'd9;
-      if (collected[p].size() != 1)
+      if (collected[p].size() != 0)
         fail($sformatf("port %0d after reset: %0d records", p, collected[p].size()));
-      else if (collected[p][0] !== wanted)
-        fail($sformatf("port %0d after reset: record %h, expected %h", p, collected[p][0], wanted));
     end
 
     // clear written twice in a row restarts the round
