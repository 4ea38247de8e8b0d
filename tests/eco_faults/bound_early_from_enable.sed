# Bound unit sees the enable bit
s/\.early        (early),/.early        (early_en),/
