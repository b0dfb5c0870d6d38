--- a/rtl/emip_engine.v
+++ b/rtl/emip_engine.v
@@ -41,6 +41,7 @@
     output         st_hold,
     output         ev_step_done,
     output         ev_step_abandon,
+    output         ev_dot_negative,
     output [15:0]  step_cycles,
     output [15:0]  turnaround_cycles,
     output [15:0]  predict_cycles,
@@ -592,7 +593,8 @@
         .q_window    (q_window),
         .x_operand   (gain_x),
         .y_operand   (gain_y),
-        .dot_x       (dot_x)
+        .dot_x       (dot_x),
+        .dot_negative(ev_dot_negative)
     );
 
 endmodule
