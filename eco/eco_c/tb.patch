diff -ruN a/tb/steatite_gap_tb.sv b/tb/steatite_gap_tb.sv
--- a/tb/steatite_gap_tb.sv
+++ b/tb/steatite_gap_tb.sv
@@ -248,7 +248,7 @@
       count(FRAME_OCTETS, length);
       if (length < 64)
         count(SHORT_FRAMES, 1);
-      if (length > 1518)
+      if (length > 1522)
         count(LONG_FRAMES, 1);
       if (train_frames > 0 && frame_has_gap && frame_gap <= threshold) begin
         train_frames++;
