# Idle count without saturation
s/end else if (~idle_count_q\[4\]) begin/end else begin/
