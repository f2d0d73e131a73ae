# routing layers
set routing_layer_bottom M2
set routing_layer_top M7
set clock_layer_bottom M4

# floorplan
set memory_pin_strip 2.5

# scan
set scan_excluded_file [file join [file dirname [info script]] scan_excluded.txt]
set scan_ties_per_cell 32
set scan_chains {8 core_clk 9 core_clk 10 mgmt_clk}
set scan_out_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 12
set scan_enable_branching 6
set scan_enable_buffers {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# placement
set place_density 0.60
set hub_units {u_rpt_merge.* u_rpt_fifo.* u_rpt_egress.* u_thr_store.* u_fifo_*_reset_sync.* u_mgmt_reset_sync.*}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 25

# timing repair
set repair_corners {slow fast}
# Setup repair keeps 15 ps in hand: the header control paths carry hold buffers too, and the hold
# repair on extracted wires has taken up to 30 ps of setup from them.
set setup_margin 15
set hold_margin 5
# Every header input needs a few hold buffers: its minimum delay of 0 counts from the mean clock
# arrival, and the derates of 5% on a tree of some 650 ps cost about 65 ps of hold.
set hold_buffer_percent 60
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# routing and fill
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# Every mode holds scan_en constant, so repair passes over its buffer tree. Each repair of slew
# and load lifts the constant for its own call, so that the tree's nets are repaired as well.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
