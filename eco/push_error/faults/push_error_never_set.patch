deliberate test bug: push_error is never set, a HOLD packet leaves it at 0.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -202,7 +202,7 @@
                     // push_error, added in release 2.1; payload bits 3 and 2
                     // are reserved and ignored
                     cfg_hold_taps <= command_fields[0];
-                    cfg_push_error <= command_fields[1];
+                    cfg_push_error <= 1'b0;
                 end
                 default: begin
                 end
