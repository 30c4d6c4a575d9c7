# lms_update.v:78, step stuck at 0 as the load condition of rounding_c4 alone
s/^module lms_update #(/module lms_update_mutant #(/
s/^\( *\)rounding_c4 <= |tap_step;/\1rounding_c4 <= rounding_c4;/
