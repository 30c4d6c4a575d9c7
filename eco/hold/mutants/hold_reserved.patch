deliberate test bug: the reserved bits are not ignored: any bit of the payload sets hold_taps.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -197,7 +197,7 @@
                 end
                 KIND_HOLD: begin
                     // payload bits 3 to 1 are reserved and ignored
-                    cfg_hold_taps <= command_fields[0];
+                    cfg_hold_taps <= |command_fields[3:0];
                 end
                 default: begin
                 end
