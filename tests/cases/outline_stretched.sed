# Layout with the die turned on its side and its top rows removed

# Swap the die's width and height
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \2 \1 ) ;/

# Drop rows 300 and up, which shrinks the core by about a tenth
/^ROW ROW_3[0-9][0-9][ _]/d
