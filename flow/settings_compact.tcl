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

# Power grid
# The base's straps, which take 6% of M5 and 11 to 12% of M6 and M7, hold the
# static drop under 1.4% in this die as well
set flow(pdn_straps) {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 0.128 10.8 2.0}
    M8 {1.6 1.0 10.8 4.0}
    M9 {1.6 1.0 10.8 4.0}
}

# Placement
# About eight points over the densest region's share of its free rows at placement (63%)
set flow(place_density) 0.70
