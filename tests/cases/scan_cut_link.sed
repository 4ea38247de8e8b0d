# Scan chain with one link cut

# Tie the scan input of one pass-through flop low
/^ *SDFH[^ ]* \\u_passthru\.north_data_q\[100\]/,/;/s/\.SI([^)]*)/.SI(1'b0)/
