--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
   "top": "demod",
   "files": [
-    "rtl/apb_regs.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/core.sv",
-    "rtl/core_cfg_rx.sv",
-    "rtl/ctx_ram.sv",
-    "rtl/ctx_shadow.sv",
-    "rtl/derot.sv",
-    "rtl/dfe.sv",
-    "rtl/fe_cfg_rx.sv",
-    "rtl/fe_cond.sv",
-    "rtl/ffe.sv",
-    "rtl/gate_enable.sv",
-    "rtl/interp.sv",
-    "rtl/lms.sv",
-    "rtl/occ.sv",
-    "rtl/out_fifo.sv",
-    "rtl/reset_sync.sv",
-    "rtl/ring_ptr.sv",
-    "rtl/ring_ram.sv",
-    "rtl/sched.sv",
-    "rtl/sine_table.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/tag_monitor.sv",
-    "rtl/demod.sv"
+    "build/demod-1.1/src/rtl/apb_regs.sv",
+    "build/demod-1.1/src/rtl/clock_gate.sv",
+    "build/demod-1.1/src/rtl/clock_mux.sv",
+    "build/demod-1.1/src/rtl/core.sv",
+    "build/demod-1.1/src/rtl/core_cfg_rx.sv",
+    "build/demod-1.1/src/rtl/ctx_ram.sv",
+    "build/demod-1.1/src/rtl/ctx_shadow.sv",
+    "build/demod-1.1/src/rtl/derot.sv",
+    "build/demod-1.1/src/rtl/dfe.sv",
+    "build/demod-1.1/src/rtl/fe_cfg_rx.sv",
+    "build/demod-1.1/src/rtl/fe_cond.sv",
+    "build/demod-1.1/src/rtl/ffe.sv",
+    "build/demod-1.1/src/rtl/gate_enable.sv",
+    "build/demod-1.1/src/rtl/interp.sv",
+    "build/demod-1.1/src/rtl/lms.sv",
+    "build/demod-1.1/src/rtl/occ.sv",
+    "build/demod-1.1/src/rtl/out_fifo.sv",
+    "build/demod-1.1/src/rtl/reset_sync.sv",
+    "build/demod-1.1/src/rtl/ring_ptr.sv",
+    "build/demod-1.1/src/rtl/ring_ram.sv",
+    "build/demod-1.1/src/rtl/sched.sv",
+    "build/demod-1.1/src/rtl/sine_table.sv",
+    "build/demod-1.1/src/rtl/sync_2ff.sv",
+    "build/demod-1.1/src/rtl/tag_monitor.sv",
+    "build/demod-1.1/src/rtl/demod.sv"
   ],
   "inc": [],
   "clocks": [
@@ -70,31 +70,31 @@
   "bench": {
     "top": "demod_tb",
     "files": [
-      "tb/demod_tb.sv"
+      "build/demod-1.1/src/tb/demod_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/demod-1.1/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=four",
-      "+test=idle",
-      "+test=core_reset",
-      "+test=fe_reset",
-      "+test=apb_reset",
-      "+test=reset_sweep",
-      "+test=gain",
-      "+test=stall",
-      "+test=errors",
-      "+test=starve",
-      "+test=starve_disable"
+      "+test=workload +cases=build/demod-1.1/src/tests/cases",
+      "+test=four +cases=build/demod-1.1/src/tests/cases",
+      "+test=idle +cases=build/demod-1.1/src/tests/cases",
+      "+test=core_reset +cases=build/demod-1.1/src/tests/cases",
+      "+test=fe_reset +cases=build/demod-1.1/src/tests/cases",
+      "+test=apb_reset +cases=build/demod-1.1/src/tests/cases",
+      "+test=reset_sweep +cases=build/demod-1.1/src/tests/cases",
+      "+test=gain +cases=build/demod-1.1/src/tests/cases",
+      "+test=stall +cases=build/demod-1.1/src/tests/cases",
+      "+test=errors +cases=build/demod-1.1/src/tests/cases",
+      "+test=starve +cases=build/demod-1.1/src/tests/cases",
+      "+test=starve_disable +cases=build/demod-1.1/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
   "spec": "doc/spec.rst",
-  "model": "model/demod_model.py",
+  "model": "build/demod-1.1/src/model/demod_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist"
