# Two-half wrapper with its read data select loaded in every cycle
s/^\( *\)if (ren) begin$/\1if (1'b1) begin/
