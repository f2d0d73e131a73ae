source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set clamped [expr {$mode in $::env(FLAT_CLAMPED_MODES)}]

# the top's constraints of the mode, read behind the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# The partition's banks have a typical view only. Its own constraints give them 10% each way,
# which the top's constraints do not name.
set banks [get_lib_cells -quiet */fakeram_256x64]
if {$banks ne ""} {
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late 1.10 -cell_delay $banks
}

# partition pins, inward and outward, without the clock
set inward {}
set outward {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] eq "$instance/$clock_pin"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inward $pin
        } else {
            lappend outward $pin
        }
    }
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    error "no constrained path in $mode"
}

# Worst path across the boundary each way. A direction with no timed path can't be judged, except
# outward in a mode that closes the clamps, where the clamps are judged below instead.
set crossing {}
foreach {direction pins} [list in $inward out $outward] {
    foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            if {$direction eq "out" && $clamped} {
                dict set crossing $direction $side closed
                continue
            }
            error "no timed path $direction through the partition pins ($side)"
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        dict set crossing $direction $side $worst
    }
}

# With the clamps closed, every partition output must stop at a gate of the top whose outputs are
# constant because another of its inputs is held. A gate inside a partition can't clamp, since it
# is off with the partition.
set open_outputs {}
set clamp_count {}
foreach instance $instances {
    dict set clamp_count $instance 0
}
set timed_out {}
if {$clamped} {
    foreach pin $outward {
        set instance [lindex [split [get_full_name $pin] /] 0]
        set stops [get_fanout -from $pin -endpoints_only -flat]
        if {![llength $stops]} {
            lappend open_outputs "[get_full_name $pin] drives nothing"
            continue
        }
        set fault ""
        foreach stop $stops {
            set name [get_full_name $stop]
            set cell [get_cells -quiet -of_objects $stop]
            if {$cell eq "" || [get_property $stop direction] ne "input" \
                || [lindex [split $name /] 0] in $instances} {
                set fault "[get_full_name $pin] timed on to $name"
                break
            }
            set outputs 0
            set constant 0
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                incr outputs
                if {[sta::pin_sim_logic_value $output] in {0 1}} {
                    incr constant
                }
            }
            set held 0
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                if {[get_full_name $input] ne $name && [sta::pin_sim_logic_value $input] in {0 1}} {
                    incr held
                }
            }
            if {!$outputs || $constant != $outputs || !$held} {
                set fault "[get_full_name $pin] timed on to $name"
                break
            }
        }
        if {$fault ne ""} {
            lappend open_outputs $fault
            continue
        }
        dict incr clamp_count $instance
    }

    # the timer's own count of what the outputs still reach
    foreach side {max min} {
        set ends [find_timing_paths -through $outward -path_delay $side -group_path_count [llength $outward] \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        dict set timed_out $side [llength $ends]
    }
}
set closed_count [tcl::mathop::+ 0 {*}[dict values $clamp_count]]

# paths that end on a partition's registers, to compare with the partition's own sign-off
set inner_ends {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $instances} {
        lappend inner_ends $pin
    }
}
if {![llength $inner_ends]} {
    error "no registers in the partitions"
}
set inner {}
foreach side {max min} {
    set ends [find_timing_paths -to $inner_ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no timed path ends on the partitions' registers ($side)"
    }
    dict set inner $side [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc slack_text {value} {
    return [expr {[string is double -strict $value] ? [format "%.1f ps" $value] : $value}]
}

set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner"
puts $file "top $::env(FLAT_TOP_NETLIST)"
puts $file "partition $::env(FLAT_PARTITION_NETLIST) as $instances"
puts $file "constraints $::env(FLAT_SDC)"
if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set reference [expr {[llength $words] == 4 ? [get_full_name [lindex $words 3]] : "none"}]
        puts $file [format "mean arrival of %s %.1f ps, reference pin %s" $name [mean_clock_arrival $name] $reference]
    }
}
puts $file [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $file [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $file [format "into the partitions: setup %.1f ps, hold %.1f ps" \
    [dict get $crossing in max] [dict get $crossing in min]]
puts $file "out of the partitions: setup [slack_text [dict get $crossing out max]],\
    hold [slack_text [dict get $crossing out min]]"
puts $file [format "ending on the partitions' registers: setup %.1f ps, hold %.1f ps" \
    [dict get $inner max] [dict get $inner min]]
if {$clamped} {
    puts $file "clamps: $closed_count of [llength $outward] partition outputs stop at a closed clamp,\
        [dict get $timed_out max] endpoints timed through them for setup and [dict get $timed_out min] for hold"
    foreach instance $instances {
        puts $file "clamps of $instance: [dict get $clamp_count $instance] closed"
    }
    foreach line $open_outputs {
        puts $file "not at a closed clamp: $line"
    }
}
close $file

# paths: the worst across the boundary each way, then the worst of each group
report_checks -through $inward -path_delay max -group_path_count 3 -digits 1 -fields {slew cap} >> $report
report_checks -through $inward -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -through $outward -path_delay max -group_path_count 3 -digits 1 -fields {slew cap} >> $report
report_checks -through $outward -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report

set columns {}
foreach value [list [dict get $crossing out max] [dict get $crossing out min]] {
    if {[string is double -strict $value]} {
        lappend columns [format "%9.1f" $value]
    } else {
        lappend columns [format "%9s" $value]
    }
}
set result [format "%-10s %-6s %9.1f %10.1f %9.1f %10.1f %9.1f %9.1f %s %s" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [dict get $crossing in max] [dict get $crossing in min] {*}$columns]
if {$clamped} {
    append result "  $closed_count/[llength $outward] at closed clamps"
}
puts "RESULT $result"

set failed 0
if {min($setup_wns, $hold_wns) < 0} {
    puts "FLAT TIMING FAIL: negative slack in $mode at $corner"
    set failed 1
}
if {$clamped && ([llength $open_outputs] || [dict get $timed_out max] || [dict get $timed_out min])} {
    set example [expr {[llength $open_outputs] ? ", such as [lindex $open_outputs 0]" : ""}]
    puts "FLAT TIMING FAIL: in $mode at $corner, [llength $open_outputs] of [llength $outward] partition outputs\
        do not stop at a closed clamp$example; endpoints timed through them: [dict get $timed_out max] setup,\
        [dict get $timed_out min] hold"
    set failed 1
}
if {$failed} {
    exit 1
}
if {$clamped} {
    puts "FLAT TIMING PASS: $mode at $corner, every partition output at a closed clamp"
} else {
    puts "FLAT TIMING PASS: $mode at $corner"
}
