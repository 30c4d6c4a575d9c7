# lms_update.v:128, the weight bank loads on every step, with or without the update flag
s/\.enable      ((step \& update) | ~rst_n)/.enable      (step | ~rst_n)/
