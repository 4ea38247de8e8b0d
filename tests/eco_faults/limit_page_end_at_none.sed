# Limit increment also at the page end
s/(early && limit_end_q\[1\] < NONE)/(early \&\& limit_end_q[1] <= NONE)/
