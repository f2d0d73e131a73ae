# Release 2.0 of the top: settings over those of flow/int_sink/settings.tcl, which every step
# reads first (through TOP_SETTINGS).

# ECO 1's write-side reset synchronizer joins the flops kept off the chains.
set scan_excluded_file [file join [file dirname [info script]] scan_excluded.txt]

# clock tree

# Repeaters of the pipe clock's trunk at most this far apart along a channel (um), against 80 for
# release 1.2: with shorter spans the trunk's delay is more in its buffers, so that it speeds up
# from the slow to the fast corner more like the top's tree.
set clock_trunk_step 40

# The clock-offset check holds every pair of a launching and a capturing register across a
# partition pin to this much either way (ps). The launching and the report gates are centred on
# it at both corners.
set clock_offset_bound 28
# A launching gate takes delay only until its window lies this far inside the bound (ps): the
# check's target of 5, and 2 for the difference between the flow's wires and sign-off's.
set clock_offset_margin 7

# A launching or report gate whose registers see more clock slew than this at the slow corner (ps)
# takes the next of these masters; sign-off's limit is 60 ps at the typical corner.
set clock_gate_slew_limit 75
set clock_gate_masters {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}

# timing repair

# Setup repair keeps this much in hand (ps), against 15 for release 1.2: the top's worst setup
# path must keep 40 ps at sign-off.
set setup_margin 45
# Paths with more setup slack than this (ps) give the rest back to power and area in the clock
# tree stage.
set power_recovery_margin 50

# Hold is repaired on the extracted wires after the last centring of the gates, with the kit's
# delay cells of the slowest flavour alone, and what is left on the routed wires once more.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The hold repair leaves every path at least this much setup slack (ps), so that a delay cell on a
# net that also feeds a late header path cannot take the top below its 40 ps.
set hold_setup_margin 45
# Hold slack that both hold repairs aim at (ps), against 5 for release 1.2. Both read the wires as
# sign-off extracts them; at 3 ps, flat timing failed hold by 0.6 ps (trial t27).
set hold_margin 4
set routed_hold_margin 4

# last stages

# A data path's SLVT cell goes back to LVT after the last setup repair where the slack at its pins
# stays this much (ps): the routing that follows and sign-off's extraction took up to 23 ps more
# from a path across the die (trial t16).
set slvt_recovery_margin 80

# Resistance of each cut layer (ohm), as sign-off's extraction sets them, for OpenROAD's
# extraction in the last two stages.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
