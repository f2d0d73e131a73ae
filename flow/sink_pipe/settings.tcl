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
set scan_chain_count 2
set scan_strip_width 3.0
set scan_out_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 16
set scan_enable_branching 6
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# placement
set place_density 0.60

# clock tree
set clock_wire_layer M5
# SLVT buffers: the tree of RVT buffers took 315 to 332 ps at the slow corner on placement
# estimates, the same tree of SLVT buffers 185 to 204 ps, for about 1,000 SLVT cells.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Sign-off holds the registers on port paths within 5% of the period (47 ps) of the mean arrival.
set clock_max_skew 25

# timing repair; hold inside the partition keeps 5 ps, as flat timing at the top reads hold a few
# picoseconds worse than the partition alone
set repair_corners {slow fast}
set setup_margin 0
set hold_margin 5

# routing and fill
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
