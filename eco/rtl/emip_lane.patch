--- a/rtl/emip_lane.v
+++ b/rtl/emip_lane.v
@@ -342,10 +342,15 @@
     (* keep *) wire [8:0] rb_jam_re = v_re[8:0];
     (* keep *) wire [8:0] rb_jam_im = v_im[8:0];
 
+    // Jammed LSB
+    // A stored matrix word keeps bit 8 of v ORed with the eight bits below it.
+    wire        jam_re = |rb_jam_re;
+    wire        jam_im = |rb_jam_im;
+
     // Write-back register
     always @(*) begin
         case (wb_select)
-            WB_MATRIX: wb_next = {{8{v_im[31]}}, v_im[31:9], rb_jam_im[8], {8{v_re[31]}}, v_re[31:9], rb_jam_re[8]};
+            WB_MATRIX: wb_next = {{8{v_im[31]}}, v_im[31:9], jam_im, {8{v_re[31]}}, v_re[31:9], jam_re};
             WB_WEIGHT: wb_next = w1_word;
             default:   wb_next = {v_im, v_re};
         endcase
