# lms_update.v:114, the clamp tests bits 46 to 33 of the sum and misses an overflow into bit 32
s/total\[46:32\]/total[46:33]/g
