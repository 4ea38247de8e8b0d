# Limit increment of two slots
s/? limit_end_q\[1\] + 10'd1 :/? limit_end_q[1] + 10'd2 :/
