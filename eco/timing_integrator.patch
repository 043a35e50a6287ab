--- a/rtl/interp.sv
+++ b/rtl/interp.sv
@@ -3,7 +3,7 @@
 // the zero to four new samples that the two outputs need, one a cycle. Each
 // output's window is completed from the read data as it arrives and goes
 // through the Horner steps, y[2n] two cycles ahead of y[2n+1]. The Gardner
-// detector and loop filter turn y[2n] into the next W in stage 10, so symbol
+// detector and loop filter turn y[2n] into the next W in stage 11, so symbol
 // n + 3, which starts at stage 12, is the first to use it.
 module interp #(
   parameter int N_CH = 6
@@ -282,20 +282,27 @@
   logic signed [25:0] error_t;
   logic signed [15:0] error_s;
   logic signed [15:0] error_s_reg;
-  logic signed [24:0] acc_sum;
+  logic signed [30:0] error_scaled;
+  logic signed [31:0] acc_sum;
   logic signed [23:0] acc_next;
-  logic signed [23:0] acc_shifted;
+  logic signed [8:0]  acc_shifted;
   logic signed [15:0] error_shifted;
   logic signed [24:0] step_sum;
   logic signed [8:0]  step_next;
 
   assign error_t = 26'(gardner_early_i) - 26'(gardner_late_i) + 26'(gardner_early_q) - 26'(gardner_late_q);
   assign error_s = 16'(error_t >>> 10);
-  assign acc_sum = 25'(acc) + 25'(error_s);
-  assign acc_next = acc_sum > 25'sh7FFFFF ? 24'sh7FFFFF : acc_sum < -25'sh800000 ? -24'sh800000 : 24'(acc_sum);
 
   // Timing loop filter
-  assign acc_shifted = acc >>> ki_t;
+  // The integrator holds the timing frequency with 15 fraction bits, and KI_T
+  // scales the error before it is summed, so a new KI_T leaves the frequency
+  // in place. The shift sits between two carry chains, so the integrator takes
+  // the registered error in stage 10 and W follows from it in stage 11, the
+  // last cycle before symbol n + 3 starts and before a swap.
+  assign error_scaled = 31'(error_s_reg) <<< (4'd15 - ki_t);
+  assign acc_sum = 32'(acc) + 32'(error_scaled);
+  assign acc_next = acc_sum > 32'sh7FFFFF ? 24'sh7FFFFF : acc_sum < -32'sh800000 ? -24'sh800000 : 24'(acc_sum);
+  assign acc_shifted = 9'(acc >>> 15);
   assign error_shifted = error_s_reg >>> kp_t;
   assign step_sum = 25'(acc_shifted) + 25'(error_shifted);
   assign step_next = step_sum > 25'sd160 ? 9'sd160 : step_sum < -25'sd160 ? -9'sd160 : 9'(step_sum);
@@ -321,13 +328,15 @@
         y_even <= {y_q, y_i};
       end
       if (stage[9]) begin
-        acc <= acc_next;
         error_s_reg <= error_s;
       end
       if (stage[9]) begin
         y_odd <= {y_next[1], y_next[0]};
       end
       if (stage[10]) begin
+        acc <= acc_next;
+      end
+      if (stage[11]) begin
         step <= step_next;
       end
     end
