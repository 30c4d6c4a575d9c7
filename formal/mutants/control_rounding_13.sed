# lms_update.v:95, the rounding bit of the tap update at 2^13 instead of 2^14
s/{32'd0, rounding_c4, 14'd0}/{33'd0, rounding_c4, 13'd0}/
