# Limit increment one stage early
s/? limit_end_q\[1\] + 10'd1 :/? limit_end_q[0] + 10'd1 :/
