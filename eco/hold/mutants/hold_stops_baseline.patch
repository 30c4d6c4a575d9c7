deliberate test bug: the hold also stops the baseline in held blank records.
Applied on top of the patched release 1.1 copy; the testbench must fail on it.

--- a/rtl/record_sequencer.v
+++ b/rtl/record_sequencer.v
@@ -267,7 +267,7 @@
             update_at <= {update_at[4:1], in_record & record_blank & ~record_hold};
             averaged_at <= {averaged_at[4:1], averaged};
             first_at <= {first_at[4:1], first};
-            quiet_at <= {quiet_at[3:1], in_quiet};
+            quiet_at <= {quiet_at[3:1], in_quiet & ~(record_blank & record_hold)};
             begins_at <= {begins_at[2:1], record_begins};
             word_t <= word_index;
             word_c1 <= word_t;
