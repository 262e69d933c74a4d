--- a/design.json
+++ b/design.json
@@ -42,18 +42,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=redecode",
-      "+test=combine",
-      "+test=rates",
-      "+test=errors",
-      "+test=tracker",
-      "+test=backpressure",
-      "+test=axi",
-      "+test=core_reset",
-      "+test=axi_reset",
-      "+test=metric",
-      "+test=buffers"
+      "+test=../../build/eco/src/tests/cases/workload",
+      "+test=../../build/eco/src/tests/cases/redecode",
+      "+test=../../build/eco/src/tests/cases/combine",
+      "+test=../../build/eco/src/tests/cases/rates",
+      "+test=../../build/eco/src/tests/cases/errors",
+      "+test=../../build/eco/src/tests/cases/tracker",
+      "+test=../../build/eco/src/tests/cases/backpressure",
+      "+test=../../build/eco/src/tests/cases/axi",
+      "+test=../../build/eco/src/tests/cases/core_reset",
+      "+test=../../build/eco/src/tests/cases/axi_reset",
+      "+test=../../build/eco/src/tests/cases/metric",
+      "+test=../../build/eco/src/tests/cases/buffers"
     ]
   },
   "spec": "doc/specification.rst",
