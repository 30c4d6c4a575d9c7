# lms_update.v:93, the rounding bit 2^14 of the tap update held at 0
s/^module lms_update #(/module lms_update_mutant #(/
s/{32'd0, rounding_c4, 14'd0}/{32'd0, 1'b0, 14'd0}/
