deliberate test bug: rst_n no longer clears hold_taps, which keeps its value through a reset.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -181,7 +181,7 @@
             cfg_quiet_start <= 12'd0;
             cfg_quiet_length <= 12'd0;
             cfg_push_count <= 17'd16;
-            cfg_hold_taps <= 1'b0;
+            cfg_hold_taps <= cfg_hold_taps;
         end else if (command_valid) begin
             case (command_kind)
                 KIND_STEP: begin
