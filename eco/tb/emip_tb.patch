--- a/tb/emip_tb.sv
+++ b/tb/emip_tb.sv
@@ -68,6 +68,7 @@
   bit reg_clock_on = 1'b1;
   string test_name = "";
   string case_dir = "tests/cases";
+  string case_prefix = "";
   int seed = 1;
   realtime watchdog_limit = 10.0e6;
   bit test_started = 1'b0;
@@ -654,7 +655,7 @@
     logic [287:0] word;
     longint previous_sample;
     longint now_cycle;
-    base = {case_dir, "/", name, "/"};
+    base = {case_dir, "/", case_prefix, name, "/"};
     files = '{"events.hex", "expect_cln.hex", "expect_weights.hex", "expect_meta.hex"};
     ok = 1'b1;
     foreach (files[i]) begin
@@ -1867,6 +1868,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("case_dir=%s", case_dir));
+    void'($value$plusargs("case_prefix=%s", case_prefix));
     void'($value$plusargs("period_ns=%f", core_period));
     core_skew = core_period / 4.0;
     // The phase moves with the seed on a grid that keeps the two clocks' edges apart.
