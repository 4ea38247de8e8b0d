# Layout with a release pin on the west edge and one pass-through pin moved

# Move rel_valid from the east edge to the west edge
/^ *- rel_valid + NET/,/;/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N ;/\1 ( 42 \2 ) N ;/

# Move the north pin of ptn_data[5] by one track
/^ *- ptn_data\[5\] + NET/,/;/s/FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/FIXED ( 2844 \2 ) N ;/
