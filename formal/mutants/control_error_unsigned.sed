# lms_update.v:93, the scaled error zero extended into the Booth rows
s/{error_tap\[30\], error_tap}/{1'b0, error_tap}/
