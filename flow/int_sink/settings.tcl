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

# clamps
set clamp_pattern {^g_clamp\[\d+\]\.u_pipe_clamp\.u_clamp\.g_bit\[\d+\]\.u_and$}
set clamp_gap 1.0
set clamp_control_buffer BUFx12f_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
# A clock gate drives at most this many registers, so that its branch is one level of buffers
# or none (about 50 ps at the slow corner).
set clock_gate_fanout 24
# A gate that samples an enable from a partition drives no more registers than it can without a
# buffer, so that its branch is the gate's own delay and fits in the 28 ps that the levels' clocks
# may differ.
set clock_gate_boundary_fanout 8
# The pipe clock's trunk: repeaters of one kind, about 80 um apart in the channels, which is
# some 40 ps a stage at the slow corner on M5 to M7.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_trunk_step 80
# The partitions' trees speed up more from the slow to the fast corner than the top's tree with
# its longer wires: balanced at the slow corner on extracted wires, the partitions came about
# 15 ps ahead at the fast one. They are therefore clocked 7 ps after the top's flops at the slow
# corner, which splits that difference between the corners.
set clock_pipe_offset 7.0
# master of a clock gate that samples an enable from a partition, whose delay is its branch
set clock_gate_boundary_master ICGx2_ASAP7_75t_SL
# delay ahead of a clock gate that samples an enable from a partition
set clock_gate_delay_buffer BUFx2_ASAP7_75t_SL

# timing repair
set repair_corners {slow fast}
# Setup repair keeps 15 ps in hand, and the hold repair on extracted wires is held to it too.
set setup_margin 15
set hold_margin 5
# Many header inputs need a hold buffer: their minimum delay of 0 counts from the mean clock
# arrival, and the derates of 5% on a tree of some 380 ps cost about 20 ps of hold.
set hold_buffer_percent 60
# The registers that take the header inputs keep this much more hold in the repair on extracted
# wires. Flat timing across both levels counts those ports' budgets from the mean clock arrival of
# both levels' registers, which the partitions' registers put about 7 ps before the top's own mean
# at the fast corner, and sign-off's extraction gave the worst such path 6 ps less than the flow's
# (trial c16 of int_sink clock tree 4).
set header_hold_margin 12
# hold uncertainty of core_clk in the constraints, to which that margin is added
set hold_uncertainty 8
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# routing and fill
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# signal nets named in a router report
proc drc_nets {report} {
    set file [open $report]
    set names [regexp -all -inline {net:(\S+)} [read $file]]
    close $file
    set nets {}
    foreach {match name} $names {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [[ord::get_db_block] findNet $name]
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# The clamp gates and the wires from the partitions' outputs into them stay as synthesis left
# them. A buffer on such a wire would stand on the always-on supply with a floating input while
# the pipes are off, and a remapped gate would merge the clamp with other logic. Every step that
# resizes, buffers or remaps marks them again, which also proves that each still joins one
# partition pin to one gate. Once placed, the gates are locked as well, since repair moves even
# untouchable cells along late paths (by up to 40 um), and release_clamps frees them again before
# the step writes its database.
proc keep_clamps {} {
    set block [ord::get_db_block]
    set pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sink_pipe"} {
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    incr pins
                }
            }
        }
    }
    set clamps {}
    foreach inst [$block getInsts] {
        if {![regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
            error "clamp [$inst getName]: its input must join one partition pin to the gate alone"
        }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
        lappend clamps $inst
    }
    if {[llength $clamps] != $pins} {
        error "clamps: [llength $clamps] clamp gates for $pins partition output pins"
    }
    return $clamps
}

proc release_clamps {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# partition pin that drives a clamp gate
proc clamp_pin {clamp} {
    foreach iterm [[[$clamp findITerm A] getNet] getITerms] {
        if {[$iterm getInst] ne $clamp} {
            return $iterm
        }
    }
}

# longest way from a partition pin to its clamp gate, in microns
proc clamp_distance {} {
    set block [ord::get_db_block]
    set longest 0
    foreach inst [$block getInsts] {
        if {[regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]} {
            set pin_box [[clamp_pin $inst] getBBox]
            set box [$inst getBBox]
            set way [expr {abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) +
                abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]
            set longest [expr {max($longest, $way)}]
        }
    }
    return [expr {$longest / double([$block getDbUnitsPerMicron])}]
}

# Every mode holds scan_en constant, so repair passes over its buffer tree. Each repair of slew
# and load lifts the constant for its own call, so that the tree's nets are repaired as well.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# A later layout of the top (release 2.0) runs some of these scripts with settings of its own,
# which a file named by TOP_SETTINGS sets over these.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
    source $::env(TOP_SETTINGS)
}
