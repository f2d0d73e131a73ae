# Release 2.0 of the top: settings over those of flow/int_sink/settings.tcl, which every step
# reads first (through TOP_SETTINGS).

# ECO 1's write-side reset synchronizer joins the flops kept off the chains.
set scan_excluded_file [file join [file dirname [info script]] scan_excluded.txt]

# The clock-offset check holds every pair of a launching and a capturing register across a
# partition pin to this much either way (ps). The launching and the report gates are centred on
# it at both corners.
set clock_offset_bound 28
# A launching gate takes delay only until its window lies this far inside the bound (ps): the
# check's target of 5, and 2 for the difference between the flow's wires and sign-off's.
set clock_offset_margin 7

# Hold is repaired once, on the extracted wires after the last centring of the gates, with the
# kit's longest delay cell of the slowest flavour, which gives the
# most delay for its area: about 40 ps at the fast corner against 14 ps for the shortest.
set hold_cells {HB4xp67_ASAP7_75t_R}
# The hold repair leaves every path at least this much setup slack (ps), so that a delay cell on a
# net that also feeds a late header path cannot take the top below its 40 ps.
set hold_setup_margin 45

# Resistance of each cut layer (ohm), as sign-off's extraction sets them, so that the flow's
# extraction for the last repair gives the same wires.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}


# Paths with more setup slack than this (ps) give the rest back to power and area in the clock
# tree stage, which keeps the top's SLVT share down; the worst must keep 40 ps at sign-off.
set power_recovery_margin 70
