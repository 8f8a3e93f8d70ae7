diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -461,6 +461,7 @@
     parser.add_argument("--held-records", type=int, default=HELD_RECORDS)
     parser.add_argument("--eco-a", action="store_true")
     parser.add_argument("--eco-b", action="store_true")
+    parser.add_argument("--eco-c", action="store_true")
     parser.add_argument("--trace", type=int, metavar="PORT", help="print a line trace instead")
     parser.add_argument("cases", nargs="*")
     arguments = parser.parse_args()
@@ -473,6 +474,7 @@
         for config in case.configs:
             config.eco_a = arguments.eco_a
             config.eco_b = arguments.eco_b
+            config.eco_c = arguments.eco_c
         if arguments.trace is not None:
             trace(case, arguments.trace)
             continue
diff -ruN a/model/pcs.py b/model/pcs.py
--- a/model/pcs.py
+++ b/model/pcs.py
@@ -95,6 +95,7 @@
 
 SHORT_LIMIT = 64
 LONG_LIMIT = 1518
+LONG_LIMIT_ECO_C = 1522
 
 # ------------------------------------------------------------------
 # Register map
@@ -168,6 +169,11 @@
     bins: int = 64
     eco_a: bool = False
     eco_b: bool = False
+    eco_c: bool = False
+
+    @property
+    def long_limit(self):
+        return LONG_LIMIT_ECO_C if self.eco_c else LONG_LIMIT
 
     def write(self, address, data):
         """Partition register write; returns the CONTROL pulses."""
diff -ruN a/model/port_cl.py b/model/port_cl.py
--- a/model/port_cl.py
+++ b/model/port_cl.py
@@ -263,7 +263,7 @@
                 increments[pcs.FRAMES] += 1
                 increments[pcs.FRAME_OCTETS] += length
                 increments[pcs.SHORT_FRAMES] += int(length < pcs.SHORT_LIMIT)
-                increments[pcs.LONG_FRAMES] += int(length > pcs.LONG_LIMIT)
+                increments[pcs.LONG_FRAMES] += int(length > self.config.long_limit)
 
                 if self.config.eco_a and length < pcs.SHORT_LIMIT:
                     close()
diff -ruN a/model/port_fl.py b/model/port_fl.py
--- a/model/port_fl.py
+++ b/model/port_fl.py
@@ -145,7 +145,7 @@
         self._count(pcs.FRAME_OCTETS, length)
         if length < pcs.SHORT_LIMIT:
             self._count(pcs.SHORT_FRAMES)
-        if length > pcs.LONG_LIMIT:
+        if length > self.config.long_limit:
             self._count(pcs.LONG_FRAMES)
 
         self.in_frame = False
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -418,6 +418,57 @@
 
 
 # ------------------------------------------------------------------
+# ECO C: frames of up to 1522 octets are not long
+# ------------------------------------------------------------------
+
+class EcoCTest(unittest.TestCase):
+
+    def both(self, lengths):
+        cycles = stream(*[frame(length) for length in lengths]) + [IDLE_CYCLE] * 2
+        return run(cycles), run(cycles, eco_c=True)
+
+    def test_lengths_at_the_limit(self):
+        for length in range(1517, 1525):
+            with self.subTest(length=length):
+                base, eco = self.both([length])
+                self.assertEqual(base.counters[pcs.LONG_FRAMES], int(length > 1518))
+                self.assertEqual(eco.counters[pcs.LONG_FRAMES], int(length > 1522))
+
+    def test_only_long_frames_change(self):
+        base, eco = self.both([64, 1519, 1520, 1521, 1522, 1523, 9000, 0, 1518])
+        self.assertEqual(base.counters[pcs.LONG_FRAMES], 6)
+        self.assertEqual(eco.counters[pcs.LONG_FRAMES], 2)
+        others = [index for index in range(pcs.COUNTER_COUNT) if index != pcs.LONG_FRAMES]
+        self.assertEqual([eco.counters[index] for index in others], [base.counters[index] for index in others])
+        self.assertEqual(eco.records, base.records)
+        self.assertEqual(eco.bins, base.bins)
+
+    def test_cycle_level_matches(self):
+        for seed in range(6):
+            rng = random.Random(seed)
+            line = traffic.Line(seed)
+            line.idle(6)
+            while line.cycles < 600:
+                line.gap(rng.choice((9, 12, 20, 40)))
+                length = rng.choice((rng.randint(1515, 1526), rng.randint(0, 70)))
+                if rng.random() < 0.2 and length > 200:
+                    line.frame_with_stall(length, rng.randrange(0, length - 100), rng.randrange(1, 6))
+                else:
+                    line.frame(length)
+            functional = GapPortFL(PortConfig(eco_c=True))
+            cycle_level = GapPortCL(PortConfig(eco_c=True))
+            for pcs_valid, pcs_data in line.stimulus():
+                functional.tick(pcs_valid, pcs_data)
+                cycle_level.tick(pcs_valid, pcs_data)
+            cycle_level.drain()
+            with self.subTest(seed=seed):
+                self.assertGreater(functional.counters[pcs.LONG_FRAMES], 0)
+                self.assertEqual([(close, record) for close, record, write in cycle_level.records],
+                                 functional.records)
+                self.assertEqual(cycle_level.counters, functional.counters)
+
+
+# ------------------------------------------------------------------
 # Cycle-level model against the functional model
 # ------------------------------------------------------------------
 
