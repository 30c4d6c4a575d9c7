# lms_update.v:78, step stuck at 1 as the load condition of rounding_c4 alone
s/^module lms_update #(/module lms_update_mutant #(/
/rounding_c4 <= 1'b0;/{n;s/end else if (step) begin/end else begin if (step) begin/}
s/^\( *\)rounding_c4 <= |tap_step;/\1end rounding_c4 <= |tap_step;/
