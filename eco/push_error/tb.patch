--- a/tb/tarawa_abc_tb.sv
+++ b/tb/tarawa_abc_tb.sv
@@ -1084,7 +1084,7 @@
 
   task automatic run_case();
     longint limit;
-    cases_root = "tests/cases";
+    cases_root = "build/push_error/src/tests/cases";
     void'($value$plusargs("cases=%s", cases_root));
     if ($value$plusargs("seed=%d", seed))
       folder = $sformatf("%s/%s-%0d", cases_root, test_name, seed);
