deliberate test bug: host_error is never cleared, not even when a readout starts.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -461,7 +461,7 @@
         if (!rst_n)
             error_flag <= 1'b0;
         else
-            error_flag <= (error_flag & ~readout_start) | (|dropped_events)
+            error_flag <= error_flag | (|dropped_events)
                           | (ignored_event & cfg_push_error);
     end
 
