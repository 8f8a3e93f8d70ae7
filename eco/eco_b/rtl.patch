diff -ruN a/rtl/bin_decoder.sv b/rtl/bin_decoder.sv
--- a/rtl/bin_decoder.sv
+++ b/rtl/bin_decoder.sv
@@ -18,11 +18,19 @@
 
   logic [16:0] deviation;
   logic [15:0] scaled;
+  logic [7:0]  deviation_low;
+  logic        round_up;
 
   // Deviation from nominal
   assign deviation = {1'b0, gap_value} - {1'b0, nominal};
   assign scaled = deviation[15:0] >> shift;
 
+  // Rounding to nearest adds the highest bit shifted out. Below the
+  // last bin the sum stays within the range, and a negative deviation
+  // still gives bin 0, because it rounds to zero at most.
+  assign deviation_low = deviation[7:0];
+  assign round_up = (shift != 3'd0) && deviation_low[shift - 3'd1];
+
   // Clamp to the bin range
   always_comb begin
     if (deviation[16]) begin
@@ -30,7 +38,7 @@
     end else if (scaled >= LAST_BIN) begin
       bin_index = LAST_BIN[6:0];
     end else begin
-      bin_index = scaled[6:0];
+      bin_index = scaled[6:0] + {6'd0, round_up};
     end
   end
 
