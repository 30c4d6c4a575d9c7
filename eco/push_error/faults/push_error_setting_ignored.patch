deliberate test bug: every ignored push raises host_error, whatever push_error says.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -462,7 +462,7 @@
             error_flag <= 1'b0;
         else
             error_flag <= (error_flag & ~readout_start) | (|dropped_events)
-                          | (ignored_event & cfg_push_error);
+                          | ignored_event;
     end
 
     // Template memory controls, indexed by {channel, mode}
