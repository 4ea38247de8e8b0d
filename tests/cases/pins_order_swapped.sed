# Layout with one west pin taken out of the recorded order

# Move desc_data[0] below every other west pin
/^ *- desc_data\[0\] + NET/,/;/s/\(PLACED\|FIXED\) ( 42 [0-9]* ) N ;/\1 ( 42 108 ) N ;/
