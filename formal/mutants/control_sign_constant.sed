# lms_update.v:22, the sign-extension constant of the Booth rows 2^16 high
s/47'h555580000000/47'h555580010000/
