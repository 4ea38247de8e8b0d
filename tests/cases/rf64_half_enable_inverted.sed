# Two-half wrapper with the upper half read on the lower half's addresses
s/^\( *assign ren_upper = ren & \)raddr\[6\];/\1~raddr[6];/
