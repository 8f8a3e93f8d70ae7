--- a/design.json
+++ b/design.json
@@ -61,10 +61,10 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=mixed",
-      "+test=errors",
-      "+test=overflow",
+      "+test=workload +cases=tests/cases/eco_a",
+      "+test=mixed +cases=tests/cases/eco_a +case=directed,mixed",
+      "+test=errors +cases=tests/cases/eco_a",
+      "+test=overflow +cases=tests/cases/eco_a",
       "+test=idle_close",
       "+test=reg_reset",
       "+test=core_reset",
--- a/designs/gap_port.json
+++ b/designs/gap_port.json
@@ -50,10 +50,10 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=mixed",
-      "+test=errors",
-      "+test=overflow",
+      "+test=workload +cases=tests/cases/eco_a",
+      "+test=mixed +cases=tests/cases/eco_a +case=directed,mixed",
+      "+test=errors +cases=tests/cases/eco_a",
+      "+test=overflow +cases=tests/cases/eco_a",
       "+test=idle_close",
       "+test=reg_reset",
       "+test=core_reset",
