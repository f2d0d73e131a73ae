# floorplan
set utilization 0.52
set growth 1.15
# The plan's 165 x 85 um. The width has to hold the bank row with its channels and the south pins
# between the pairs (about 140 um), and its western half the 550 header pins (53 um).
set aspect 1.94
set core_margin 1.08
set macro_halo 2.0
set macro_channel 20.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# routing layers and grid
set routing_layer_bottom M2
set routing_layer_top M6
set clock_layer_bottom M4
set supply_pin_layer M6

# scan
set synchronizer_patterns {*u_sync*}
set scan_ties_per_cell 32

# placement
set place_density 0.60
