# Scan flop that never shifts

# Tie the scan enable of one AHB-Lite flop low, so that it captures its data input
/^ *SDFH[^ ]* \\u_ahb\.hrdata_q\[20\]/,/;/s/\.SE([^)]*)/.SE(1'b0)/
