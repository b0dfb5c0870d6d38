--- a/rtl/emip_regmap.v
+++ b/rtl/emip_regmap.v
@@ -27,6 +27,7 @@
     input         st_hold,
     input         ev_step_done,
     input         ev_step_abandon,
+    input         ev_dot_negative,
     input  [15:0] step_cycles,
     input  [15:0] turnaround_cycles,
     input  [15:0] predict_cycles,
@@ -59,6 +60,7 @@
     reg  [23:0] init_scale_q;
     reg         restart_q;
     reg         overrun_q;
+    reg         negative_q;
     reg  [31:0] step_count_q;
     reg  [31:0] abandon_count_q;
     reg  [31:0] echo_count_q;
@@ -127,7 +129,19 @@
             overrun_q <= 1'b0;
     end
 
-    assign status = {25'd0, clean_run_full, 1'b0, overrun_q, st_hold, st_pending, st_training, ready};
+    // Negative dot product flag
+    // The flag is sticky like the overrun flag, and a negative x wins over a clear in the
+    // same cycle. A restart leaves it set.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            negative_q <= 1'b0;
+        else if (ev_dot_negative)
+            negative_q <= 1'b1;
+        else if (rb_status_clear)
+            negative_q <= 1'b0;
+    end
+
+    assign status = {25'd0, clean_run_full, negative_q, overrun_q, st_hold, st_pending, st_training, ready};
 
     // Event counters
     always @(posedge clk or negedge rst_n) begin
