deliberate test bug: hold_taps is never set: a HOLD packet leaves the setting at 0.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -197,7 +197,7 @@
                 end
                 KIND_HOLD: begin
                     // payload bits 3 to 1 are reserved and ignored
-                    cfg_hold_taps <= command_fields[0];
+                    cfg_hold_taps <= 1'b0;
                 end
                 default: begin
                 end
