--- a/tb/steatite_gap_tb.sv
+++ b/tb/steatite_gap_tb.sv
@@ -203,7 +203,7 @@
           gap = 65535;
         frame_gap = int'(gap);
         count(GAPS, 1);
-        deviation = frame_gap - nominal;
+        deviation = frame_gap - nominal + ((shift > 0) ? (1 << (shift - 1)) : 0);
         if (deviation < 0)
           bin = 0;
         else begin
