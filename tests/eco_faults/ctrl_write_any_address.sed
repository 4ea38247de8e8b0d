# EARLY_EN written by any register write
s/write_ctrl   = executing & write_q & (addr_q == ADDR_CTRL);/write_ctrl   = executing \& write_q;/
