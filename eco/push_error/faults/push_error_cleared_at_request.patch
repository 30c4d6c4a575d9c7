deliberate test bug: host_error is cleared when a readout request is taken, not when the readout starts.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -461,7 +461,7 @@
         if (!rst_n)
             error_flag <= 1'b0;
         else
-            error_flag <= (error_flag & ~readout_start) | (|dropped_events)
+            error_flag <= (error_flag & ~request_taken) | (|dropped_events)
                           | (ignored_event & cfg_push_error);
     end
 
