# Layout with one VDD strap on M5 moved by one strap pitch

# Move the first M5 stripe of VDD from x 52.870 um to 55.030 um
/^ *- VDD ( PIN VDD )/,/;/s/+ ROUTED M5 120 + SHAPE STRIPE ( 52870 9024 ) ( 52870 42144 )/+ ROUTED M5 120 + SHAPE STRIPE ( 55030 9024 ) ( 55030 42144 )/
