deliberate test bug: rst_n does not clear push_error.

--- a/rtl/host_link.v
+++ b/rtl/host_link.v
@@ -183,7 +183,6 @@
             cfg_quiet_length <= 12'd0;
             cfg_push_count <= 17'd16;
             cfg_hold_taps <= 1'b0;
-            cfg_push_error <= 1'b0;
         end else if (command_valid) begin
             case (command_kind)
                 KIND_STEP: begin
