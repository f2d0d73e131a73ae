# Release 2.0 of the top: the release's clock procedures (flow/int_sink/clock_procs.tcl), and the
# rules that this layout adds or changes. A launching or a report gate is centred on the bound of
# the clock-offset check rather than on the partition's mean, at both corners and pin by pin; the
# header inputs' hold is repaired against the earliest reference that any check counts from.
source [file join [file dirname [info script]] .. int_sink clock_procs.tcl]
source [file join [file dirname [info script]] .. .. tools repair_options.tcl]

# Offsets of a launching gate's registers from the registers that capture them (capture less
# launch), as launch_offsets takes them, but kept apart by corner: slow low and high, fast low
# and high.
proc launch_offsets_by_corner {launches} {
    set slow_pins [partition_pin_arrivals slow]
    set fast_pins [partition_pin_arrivals fast]
    set bounds [list 1e9 -1e9 1e9 -1e9]
    foreach launch $launches {
        lassign $launch register pipe pin
        if {![dict exists $slow_pins $pin] || ![dict exists $fast_pins $pin]} {
            error "no clock arrival for the registers behind partition pin $pin"
        }
        set clock [get_pins $pipe/clk]
        set register_pin [get_pins $register]
        set slow [expr {[late_arrival $clock] / 1.05 + [dict get $slow_pins $pin] - [late_arrival $register_pin] / 1.05}]
        set fast [expr {[early_arrival $clock] / 0.95 + [dict get $fast_pins $pin] - [early_arrival $register_pin] / 0.95}]
        set bounds [widen $bounds $slow $fast]
    }
    return $bounds
}

proc widen {bounds slow fast} {
    lassign $bounds slow_low slow_high fast_low fast_high
    list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
        [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]
}

# least distance of a window from the bound of the clock-offset check, at either corner
proc bound_margin {bounds} {
    lassign $bounds slow_low slow_high fast_low fast_high
    set bound $::clock_offset_bound
    expr {min($bound - $slow_high, $bound + $slow_low, $bound - $fast_high, $bound + $fast_low)}
}

# partition pins behind a register's data input, through buffers, inverters and the clamp gates,
# as pairs of partition and pin
proc register_partition_sources {inst} {
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[net_partition_sources [$iterm getNet] 0]
        }
    }
    return $sources
}

proc net_partition_sources {net depth} {
    if {$depth > 6 || [$net getFirstOutput] eq "NULL"} {
        return {}
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {$name eq "sink_pipe"} {
        return [list [list [$inst getName] [[$driver getMTerm] getName]]]
    }
    set clamp [regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]
    if {![regexp {^(BUF|INV)} $name] && !$clamp} {
        return {}
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    net_partition_sources [$input getNet] [expr {$depth + 1}]
}

# Offsets of a report gate from the partition registers that launch into it, by corner as above:
# the gate's clock pin captures the enable, and its registers capture the data. Each counts
# against the partition's registers that drive the pin it comes from, or against the partition's
# mean where no pin is found.
proc boundary_offsets_by_corner {gate pipe} {
    set slow_pins [partition_pin_arrivals slow]
    set fast_pins [partition_pin_arrivals fast]
    set clock [get_pins $pipe/clk]
    set pipe_slow [expr {[late_arrival $clock] / 1.05}]
    set pipe_fast [expr {[early_arrival $clock] / 0.95}]
    set mean_slow [expr {[partition_arrival $pipe] / 1.05 - $pipe_slow}]
    set mean_fast [expr {[partition_arrival_fast $pipe] / 0.95 - $pipe_fast}]
    set captures {}
    set gate_pin [get_pins [$gate getName]/CLK]
    set enable_pins [net_partition_sources [[$gate findITerm ENA] getNet] 0]
    lappend captures [list $gate_pin $enable_pins]
    foreach iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
        set register [$iterm getInst]
        lappend captures [list [get_pins [$register getName]/[[$iterm getMTerm] getName]] \
            [register_partition_sources $register]]
    }
    set bounds [list 1e9 -1e9 1e9 -1e9]
    foreach capture $captures {
        lassign $capture capture_pin sources
        set capture_slow [expr {[late_arrival $capture_pin] / 1.05}]
        set capture_fast [expr {[early_arrival $capture_pin] / 0.95}]
        set launches {}
        foreach source $sources {
            lassign $source source_pipe pin
            if {$source_pipe eq $pipe && [dict exists $slow_pins $pin] && [dict exists $fast_pins $pin]} {
                lappend launches [list [dict get $slow_pins $pin] [dict get $fast_pins $pin]]
            }
        }
        if {![llength $launches]} {
            set launches [list [list $mean_slow $mean_fast]]
        }
        foreach launch $launches {
            lassign $launch launch_slow launch_fast
            set bounds [widen $bounds [expr {$capture_slow - $pipe_slow - $launch_slow}] \
                [expr {$capture_fast - $pipe_fast - $launch_fast}]]
        }
    }
    return $bounds
}

# A delay buffer ahead of a gate's clock pin, or none: one is added while that widens the
# window's least distance from the bound at either corner, until that distance is enough, and the
# last one added by this rule is taken out again where that widens it or leaves enough. Returns
# the number of buffers added less those taken out.
proc centre_on_bound {gate offsets_command prefix parasitics master {enough 1e9}} {
    set block [ord::get_db_block]
    set name [$gate getName]
    regsub -all {[][\\.]+} $name _ plain
    set change 0
    for {set round 0} {$round < 6} {incr round} {
        set before [bound_margin [{*}$offsets_command]]
        if {$before >= $enough} {
            break
        }
        set clock_iterm [$gate findITerm CLK]
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $master \
            -buffer_name ${plain}_${prefix} -net_name ${plain}_${prefix}_net]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        $buffer_inst setDoNotTouch 1
        $gate setDoNotTouch $kept
        update_parasitics $parasitics
        set after [bound_margin [{*}$offsets_command]]
        if {$after > $before + 0.5} {
            incr change
            continue
        }
        remove_delay_buffer $gate $buffer_inst $parasitics
        break
    }
    if {$change == 0} {
        # the gate may be late: try without the last delay buffer ahead of it
        set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match *_${prefix}* [[$driver getInst] getName]]} {
            set before [bound_margin [{*}$offsets_command]]
            set buffer_inst [$driver getInst]
            set input_net [[$buffer_inst findITerm A] getNet]
            set output_net [[$buffer_inst findITerm Y] getNet]
            remove_delay_buffer $gate $buffer_inst $parasitics
            set after [bound_margin [{*}$offsets_command]]
            if {$after > $before + 0.5 || $after >= $enough} {
                incr change -1
            } else {
                set kept [$gate isDoNotTouch]
                $gate setDoNotTouch 0
                set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $master \
                    -buffer_name ${plain}_${prefix} -net_name ${plain}_${prefix}_net]
                [$block findInst [get_full_name $buffer]] setDoNotTouch 1
                $gate setDoNotTouch $kept
                update_parasitics $parasitics
            }
        }
    }
    return $change
}

# takes a delay buffer out from ahead of a gate, whose clock pin then joins the buffer's input net
proc remove_delay_buffer {gate buffer_inst parasitics} {
    set input_net [[$buffer_inst findITerm A] getNet]
    set output_net [[$buffer_inst findITerm Y] getNet]
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $buffer_inst setDoNotTouch 0
    odb::dbInst_destroy $buffer_inst
    if {[llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    $clock_iterm connect $input_net
    update_parasitics $parasitics
}

# The launching gates' registers also capture the header inputs, whose hold counts from the top's
# mean clock arrival, so each stays as early as the bound allows: delay goes ahead of it only
# until the window lies clock_offset_margin inside the bound.
proc centre_launch_clock_gates_on_bound {parasitics master} {
    set change 0
    dict for {gate launches} [launch_clock_gates] {
        incr change [centre_on_bound $gate [list launch_offsets_by_corner $launches] launch_delay $parasitics $master \
            $::clock_offset_margin]
    }
    return $change
}

proc centre_boundary_clock_gates_on_bound {parasitics master} {
    set change 0
    dict for {gate pipe} [boundary_clock_gates] {
        incr change [centre_on_bound $gate [list boundary_offsets_by_corner $gate $pipe] delay $parasitics $master]
    }
    return $change
}

# least margin to the bound and the window of every launching and every report gate
proc report_gates_on_bound {channel} {
    foreach {kind gates command} [list launching [launch_clock_gates] launch_offsets_by_corner \
            report [boundary_clock_gates] boundary] {
        set all [list 1e9 -1e9 1e9 -1e9]
        set margins {}
        dict for {gate value} $gates {
            if {$command eq "boundary"} {
                set bounds [boundary_offsets_by_corner $gate $value]
            } else {
                set bounds [launch_offsets_by_corner $value]
            }
            lassign $bounds a b c d
            set all [widen [widen $all $a $c] $b $d]
            lappend margins [list [bound_margin $bounds] [$gate getName]]
        }
        lassign $all slow_low slow_high fast_low fast_high
        puts $channel [format "%s gates: slow %.1f to %.1f ps, fast %.1f to %.1f ps, least margin to the bound %.1f ps" \
            $kind $slow_low $slow_high $fast_low $fast_high [bound_margin $all]]
        foreach entry [lrange [lsort -real -index 0 $margins] 0 4] {
            puts $channel [format "  %s gate %s: margin %.1f ps" $kind {*}[lreverse $entry]]
        }
    }
}

# Mean clock arrival over both levels' registers at one corner, as flat timing counts the port
# budgets: the top's registers on the core clock at their nominal arrival, and each partition's
# registers at its clock pin's nominal arrival plus their mean insertion delay at that corner.
proc flat_mean_arrival {corner} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_$corner.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+) registers ([0-9]+)} $line -> insertion count]} {
        error "sink_pipe_$corner.insertion: no mean insertion delay"
    }
    set flops [top_flops]
    if {$corner eq "slow"} {
        set top [expr {[late_arrival $flops] / 1.05}]
    } else {
        set top [expr {[early_arrival $flops] / 0.95}]
    }
    set sum [expr {$top * [llength $flops]}]
    set total [llength $flops]
    foreach name [pipe_names] {
        set clock [get_pins $name/clk]
        set pin [expr {$corner eq "slow" ? [late_arrival $clock] / 1.05 : [early_arrival $clock] / 0.95}]
        set sum [expr {$sum + ($pin + $insertion) * $count}]
        incr total $count
    }
    list [expr {$sum / $total}] $top
}

# The header inputs' minimum delay for the hold repair: 0 from the top's mean, as sign-off counts
# it, or earlier by as much as the mean over both levels lies before the top's at either corner,
# as flat timing counts it. Returns the shift (ps, 0 or negative).
proc header_hold_reference {} {
    set shift 0.0
    foreach corner {slow fast} {
        lassign [flat_mean_arrival $corner] flat top
        puts [format "hold reference: %s corner, mean over both levels %.1f ps, the top's %.1f ps" $corner $flat $top]
        set shift [expr {min($shift, $flat - $top)}]
    }
    return $shift
}

# The one hold repair, on the extracted wires, with the kit's delay cells alone: the plain
# buffers are kept out for its call. It aims at the hold margin and pads no end that meets it,
# which the repair would otherwise do; the options for that are the router's own (tools/). The header inputs' minimum delay counts from the earlier of
# the top's mean clock arrival and the mean over both levels at either corner.
proc repair_hold_with_delay_cells {} {
    set header_shift [header_hold_reference]
    set header_outside [at_mean_arrival core_clk]
    set_input_delay {*}$header_outside -min $header_shift [get_ports {hdr*}]
    puts [format "hold reference: the header inputs' minimum delay %.1f ps" $header_shift]
    unset_dont_use $::hold_cells
    set_dont_use {BUF*_ASAP7*}
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin \
        -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
    unset_dont_use {BUF*_ASAP7*}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
    set_input_delay {*}$header_outside -min 0 [get_ports {hdr*}]
}

# Repair of slew and load, as the release's, with the SLVT buffers and inverters kept out: the
# repeaters along the header buses and the partitions' pins are most of the top's cells, and
# setup repair may still swap a critical one to SLVT.
proc repair_design_with_scan_enable {} {
    set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}
