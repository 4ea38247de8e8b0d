# Compact derivative settings

# Floorplan
# 311 rows give a die of 172.26 x 86.13 um (14,836.7 um2) and a core of
# 170.10 x 83.97 um, which the synthesized cells and macros fill to 58.9%
set flow(utilization) 0.589
set flow(core_width) 167.94
set flow(band_height) 2.70
set flow(macro_strap_clearance) 1.0

# Pins
set flow(pin_order_from) {signoff/pins.csv 93.42}

# Placement
set flow(place_density) 0.70
