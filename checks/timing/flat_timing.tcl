source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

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

# worst path across the boundary each way; a direction with no timed path can't be judged
set crossing {}
foreach {direction pins} [list in $inward out $outward] {
    foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "no timed path $direction through the partition pins ($side)"
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
        dict set crossing $direction $side $worst
    }
}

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
puts $file [format "out of the partitions: setup %.1f ps, hold %.1f ps" \
    [dict get $crossing out max] [dict get $crossing out min]]
puts $file [format "ending on the partitions' registers: setup %.1f ps, hold %.1f ps" \
    [dict get $inner max] [dict get $inner min]]
close $file

# paths: the worst across the boundary each way, then the worst of each group
report_checks -through $inward -path_delay max -group_path_count 3 -digits 1 -fields {slew cap} >> $report
report_checks -through $inward -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -through $outward -path_delay max -group_path_count 3 -digits 1 -fields {slew cap} >> $report
report_checks -through $outward -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report

set result [format "%-10s %-6s %9.1f %10.1f %9.1f %10.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [dict get $crossing in max] [dict get $crossing in min] \
    [dict get $crossing out max] [dict get $crossing out min]]
puts "RESULT $result"
if {min($setup_wns, $hold_wns) < 0} {
    puts "FLAT TIMING FAIL: negative slack in $mode at $corner"
    exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
