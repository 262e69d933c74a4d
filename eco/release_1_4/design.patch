--- a/design.json
+++ b/design.json
@@ -1,8 +1,8 @@
 {
   "top": "scid",
   "files": [
-    "rtl/scid_pkg.sv",
-    "rtl/*.sv"
+    "build/eco/src/rtl/scid_pkg.sv",
+    "build/eco/src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,12 +32,12 @@
   "bench": {
     "top": "scid_tb",
     "files": [
-      "tb/scid_idle_pkg.sv",
-      "tb/scid_tb.sv"
+      "build/eco/src/tb/scid_idle_pkg.sv",
+      "build/eco/src/tb/scid_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -57,7 +57,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/scid_model.py",
+  "model": "build/eco/src/model/scid_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_64x256",
