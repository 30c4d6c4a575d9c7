# lms_update.v:80, the rounding constant R of the tap update held at 0
s/^module lms_update #(/module lms_update_mutant #(/
s/= (tap_step_c4 == 4'd0) ? 34'd0 : (34'd1 << (tap_step_c4 - 4'd1));/= 34'd0;/
