--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -18,6 +18,9 @@
 LATENCY_CARRIER = 3
 LATENCY_TAPS = 2
 
+# fraction bits of the timing integrator, which holds the timing frequency
+FREQUENCY_BITS = 15
+
 # readiness and the most a visit can take from the ring
 READY_SAMPLES = 133
 VISIT_SAMPLES_MAX = 129
@@ -269,8 +272,8 @@
         y_on = self.output(ring)
         e_t = sum(self.gardner_mid[k] * (self.gardner_on[k] - y_on[k]) for k in range(2))
         e_s = e_t >> 10
-        self.acc = sat(self.acc + e_s, 24)
-        self.w = clamp((self.acc >> cfg.ki_t) + (e_s >> cfg.kp_t), -160, 160)
+        self.acc = sat(self.acc + (e_s << (FREQUENCY_BITS - cfg.ki_t)), 24)
+        self.w = clamp((self.acc >> FREQUENCY_BITS) + (e_s >> cfg.kp_t), -160, 160)
         y_mid = self.output(ring)
         self.gardner_on = y_on
         self.gardner_mid = y_mid
