--- a/model/port_cl.py
+++ b/model/port_cl.py
@@ -325,11 +325,12 @@
         )
 
     def decode_bin(self, gap):
+        # The rounded deviation of a gap near 65535 needs 17 bits and the sign.
         shift = self.config.hist_shift
-        deviation = (gap - self.config.hist_nominal) & 0x1FFFF
+        deviation = (gap - self.config.hist_nominal) & 0x3FFFF
         if self.config.eco_b and shift:
-            deviation = (deviation + (1 << (shift - 1))) & 0x1FFFF
-        if deviation & 0x10000:
+            deviation = (deviation + (1 << (shift - 1))) & 0x3FFFF
+        if deviation & 0x20000:
             return 0
         index = deviation >> shift
         return index if index < self.config.bins else self.config.bins - 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -416,6 +416,17 @@
                 self.assertEqual(cycle_level.bins, functional.bins)
                 self.assertEqual(cycle_level.counters, functional.counters)
 
+    def test_decoder_matches_at_both_ends(self):
+        gaps = list(range(9, 300)) + list(range(65400, 65536))
+        for shift in range(8):
+            for nominal in (0, 10, 20, 100, 65535):
+                config = PortConfig(hist_nominal=nominal, hist_shift=shift, eco_b=True)
+                functional = GapPortFL(config)
+                cycle_level = GapPortCL(config)
+                with self.subTest(shift=shift, nominal=nominal):
+                    self.assertEqual([cycle_level.decode_bin(gap) for gap in gaps],
+                                     [functional.bin_of(gap) for gap in gaps])
+
 
 # ------------------------------------------------------------------
 # Cycle-level model against the functional model
