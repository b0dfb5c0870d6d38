--- a/rtl/emip_top.v
+++ b/rtl/emip_top.v
@@ -68,6 +68,7 @@
     wire         st_hold;
     wire         ev_step_done;
     wire         ev_step_abandon;
+    wire         ev_dot_negative;
     wire [15:0]  step_cycles;
     wire [15:0]  turnaround_cycles;
     wire [15:0]  predict_cycles;
@@ -194,6 +195,7 @@
         .st_hold          (st_hold),
         .ev_step_done     (ev_step_done),
         .ev_step_abandon  (ev_step_abandon),
+        .ev_dot_negative  (ev_dot_negative),
         .step_cycles      (step_cycles),
         .turnaround_cycles(turnaround_cycles),
         .predict_cycles   (predict_cycles),
@@ -234,6 +236,7 @@
         .st_hold          (st_hold),
         .ev_step_done     (ev_step_done),
         .ev_step_abandon  (ev_step_abandon),
+        .ev_dot_negative  (ev_dot_negative),
         .step_cycles      (step_cycles),
         .turnaround_cycles(turnaround_cycles),
         .predict_cycles   (predict_cycles),
