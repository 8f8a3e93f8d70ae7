--- a/design.json
+++ b/design.json
@@ -61,11 +61,11 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=mixed",
-      "+test=errors",
-      "+test=overflow",
-      "+test=idle_close",
+      "+test=workload +cases=tests/cases/eco_c",
+      "+test=mixed +cases=tests/cases/eco_c +case=directed,mixed",
+      "+test=errors +cases=tests/cases/eco_c",
+      "+test=overflow +cases=tests/cases/eco_c",
+      "+test=idle_close +cases=tests/cases/eco_c",
       "+test=reg_reset",
       "+test=core_reset",
       "+test=reset_min",
--- a/designs/gap_port.json
+++ b/designs/gap_port.json
@@ -50,11 +50,11 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=mixed",
-      "+test=errors",
-      "+test=overflow",
-      "+test=idle_close",
+      "+test=workload +cases=tests/cases/eco_c",
+      "+test=mixed +cases=tests/cases/eco_c +case=directed,mixed",
+      "+test=errors +cases=tests/cases/eco_c",
+      "+test=overflow +cases=tests/cases/eco_c",
+      "+test=idle_close +cases=tests/cases/eco_c",
       "+test=reg_reset",
       "+test=core_reset",
       "+test=reset_min",
