--- a/tb/tarawa_abc_tb.sv
+++ b/tb/tarawa_abc_tb.sv
@@ -9,7 +9,7 @@
   localparam int MAX_EXPECTED = 40 * STREAM_WORDS;
   localparam int MAX_RINGS = 8;
   localparam int MAX_ADC_LINES = 2000;
-  localparam int MAX_PACKETS = 12000;
+  localparam int MAX_PACKETS = 16384;
   localparam int MAX_CONTROL = 400;
   localparam int MAX_SEGMENTS = 64;
   localparam int MAX_PATHS = 64;
@@ -994,7 +994,7 @@
 
   task automatic run_case();
     longint limit;
-    cases_root = "tests/cases";
+    cases_root = "build/hold/src/tests/cases";
     void'($value$plusargs("cases=%s", cases_root));
     if ($value$plusargs("seed=%d", seed))
       folder = $sformatf("%s/%s-%0d", cases_root, test_name, seed);
