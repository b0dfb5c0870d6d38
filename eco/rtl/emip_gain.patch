--- a/rtl/emip_gain.v
+++ b/rtl/emip_gain.v
@@ -31,7 +31,8 @@
     input  [41:0] q_window,
     output [63:0] x_operand,
     output [63:0] y_operand,
-    output [53:0] dot_x
+    output [53:0] dot_x,
+    output        dot_negative
 );
 
     // Tables
@@ -251,6 +252,7 @@
     // lambda is taken a phase early, when the hold flag of the sweep is final.
     (* keep *) wire rb_dot_strobe = reciprocal_q && phase_q == PHASE_ALPHA;
     (* keep *) wire rb_dot_sign = x_q[53];
+    assign dot_negative = rb_dot_strobe && rb_dot_sign;
     wire [44:0] x_scaled = rb_dot_sign ? 45'd0 : x_q[53:9];
     wire [45:0] alpha_sum;
 
