deliberate test bug: every packet that leaves the command FIFO writes push_error from bit 1 of its fields, not only HOLD.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -185,6 +185,7 @@
             cfg_hold_taps <= 1'b0;
             cfg_push_error <= 1'b0;
         end else if (command_valid) begin
+            cfg_push_error <= command_fields[1];
             case (command_kind)
                 KIND_STEP: begin
                     cfg_mu <= command_fields[7:4];
@@ -202,7 +203,6 @@
                     // push_error, added in release 2.1; payload bits 3 and 2
                     // are reserved and ignored
                     cfg_hold_taps <= command_fields[0];
-                    cfg_push_error <= command_fields[1];
                 end
                 default: begin
                 end
