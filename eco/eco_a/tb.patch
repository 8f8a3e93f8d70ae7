--- a/tb/steatite_gap_tb.sv
+++ b/tb/steatite_gap_tb.sv
@@ -250,7 +250,9 @@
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
@@ -1716,7 +1718,6 @@
     longint cycles;
     longint clear_request;
     longint clear_acknowledge;
-    logic [127:0] wanted;
 
     // from the end of reset
     start_bursts();
@@ -1749,18 +1750,8 @@
       read_bin(p, 1, value);
       if (value != 0)
         fail($sformatf("port %0d after reset: bin 1 holds %0d", p, value));
-      wanted[127:125] = 3'(p);
-      wanted[124:93] = burst_last_timebase - 32'(cycles) + 32'd1;
-      wanted[92:87] = 6'd0;
-      wanted[86:63] = 24'(48 * cycles - 1);
-      wanted[62:48] = (3 * cycles > 32767) ? 15'h7FFF : 15'(3 * cycles);
-      wanted[47:24] = 24'(21 * cycles);
-      wanted[23:12] = 12'd9;
-      wanted[11:0] = 12'd9;
-      if (collected[p].size() != 1)
+      if (collected[p].size() != 0)
         fail($sformatf("port %0d after reset: %0d records", p, collected[p].size()));
-      else if (collected[p][0] !== wanted)
-        fail($sformatf("port %0d after reset: record %h, expected %h", p, collected[p][0], wanted));
     end
 
     // clear written twice in a row restarts the round
