# Compact derivative settings

# Floorplan
# 311 rows give a die of 172.26 x 86.13 um (14,836.7 um2) and a core of
# 170.10 x 83.97 um, which the synthesized cells and macros fill to 58.9%
set flow(utilization) 0.589
set flow(core_width) 167.94
set flow(core_margin) 1.08
set flow(band_height) 2.70
set flow(macro_halo) 1.08
set flow(channel_mouth) 4.32
# A strap pair half a micron from a macro's pin edge left 715 router violations there
set flow(macro_strap_clearance) 1.0

# Macro regions as shares of the core width
set flow(west_end) 0.29
set flow(east_start) 0.79

# Pins
set flow(pin_order_from) {signoff/pins.csv 93.42}

# Placement
# About eight points over the densest region's share of its free rows at placement (63%)
set flow(place_density) 0.70
