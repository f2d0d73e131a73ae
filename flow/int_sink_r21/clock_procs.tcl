# Release 2.1 of the top: release 2.0's clock procedures, with a partition's registers counted as
# the clock-offset check counts them. The partition's views give its registers' arrivals from an
# ideal edge at its clock pin; at the top the pin sees the transition of the top's clock net, and
# the registers then come later (3.8 ps at the slow corner and 2.7 ps at the fast corner on
# release 2.0's layout, where the flow's window of each gate lay about 4.6 ps off the check's).
# The partition's view step writes the arrivals for a range of transitions at its clock pin, and
# the flow reads them at the transition that the pin sees, at each corner.

proc pipe_clock_table {corner} {
    global pipe_clock_tables
    if {![info exists pipe_clock_tables($corner)]} {
        set path [file join $::env(PIPE_VIEWS) sink_pipe_$corner.slew]
        set file [open $path]
        set transitions {}
        set means {}
        foreach line [split [string trim [read $file]] \n] {
            switch -- [lindex $line 0] {
                "#" {}
                transitions {
                    set transitions [lrange $line 1 end]
                }
                mean {
                    set means [lrange $line 1 end]
                }
            }
        }
        close $file
        if {[llength $transitions] < 2 || [llength $transitions] != [llength $means]} {
            error "$path: no table of mean arrivals by clock transition"
        }
        set pipe_clock_tables($corner) [list $transitions $means]
    }
    return $pipe_clock_tables($corner)
}

# transition at a partition's clock pin: the slow corner's late one, or the fast corner's early one,
# where both corners are loaded
proc pipe_clock_transition {pipe corner} {
    set pin [get_pins $pipe/clk]
    set transition [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    if {![string is double -strict $transition] || $transition < 0 || $transition > 1e6} {
        error "no clock transition at $pipe/clk"
    }
    return $transition
}

proc pipe_clock_shift {pipe corner} {
    lassign [pipe_clock_table $corner] transitions means
    set transition [pipe_clock_transition $pipe $corner]
    set last [expr {[llength $transitions] - 1}]
    set index 0
    while {$index < $last - 1 && $transition > [lindex $transitions [expr {$index + 1}]]} {
        incr index
    }
    set t0 [lindex $transitions $index]
    set t1 [lindex $transitions [expr {$index + 1}]]
    set m0 [lindex $means $index]
    set m1 [lindex $means [expr {$index + 1}]]
    set mean [expr {$m0 + ($m1 - $m0) * ($transition - $t0) / double($t1 - $t0)}]
    expr {$mean - [lindex $means 0]}
}

# the mean arrival at a partition's registers, derated like the pin, as release 2.0 counts it but
# with the shift for the pin's transition
proc partition_arrival {name} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_slow.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+)} $line -> insertion]} {
        error "sink_pipe_slow.insertion: no mean insertion delay"
    }
    expr {[late_arrival [get_pins $name/clk]] + 1.05 * ($insertion + [pipe_clock_shift $name slow])}
}

proc partition_arrival_fast {name} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_fast.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+)} $line -> insertion]} {
        error "sink_pipe_fast.insertion: no mean insertion delay"
    }
    expr {[early_arrival [get_pins $name/clk]] + 0.95 * ($insertion + [pipe_clock_shift $name fast])}
}

proc report_pipe_clock_shift {channel} {
    foreach name [pipe_names] {
        puts $channel [format "%s: clock transition %.1f / %.1f ps, registers later by %.1f / %.1f ps (slow / fast)" \
            $name [pipe_clock_transition $name slow] [pipe_clock_transition $name fast] \
            [pipe_clock_shift $name slow] [pipe_clock_shift $name fast]]
    }
}
