source [file join [file dirname [info script]] flat_design.tcl]

set report $::env(SKEW_REPORT)
set bound $::env(SKEW_BOUND)

# A release may also hold every pair this far inside the bound (ps). None is held when it is unset.
set margin 0
if {[info exists ::env(SKEW_MARGIN)] && $::env(SKEW_MARGIN) ne ""} {
    set margin $::env(SKEW_MARGIN)
}
if {![string is double -strict $margin] || $margin < 0 || $margin >= $bound} {
    error "SKEW_MARGIN $margin is not a margin inside the bound of $bound ps"
}
set held [expr {$bound - $margin}]

# the functional constraints, read behind the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Arrival of a rising clock at a pin, midway between its early and late arrival, so that the
# derates of the two sides cancel.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc level_of {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

# Spare flops, whose clock pins are tied by plan, are counted apart where SKEW_SPARES names them.
set spare_patterns {}
if {[info exists ::env(SKEW_SPARES)]} {
    set spare_patterns $::env(SKEW_SPARES)
}
proc is_spare {name} {
    foreach pattern $::spare_patterns {
        if {[string match $pattern [lindex [split $name /] end-1]]} {
            return 1
        }
    }
    return 0
}

# insertion delay of every register, by clock and level
set unclocked {}
set spares {}
set insertion {}
foreach pin [all_registers -clock_pins] {
    set time [arrival $pin]
    set clocks [get_property $pin clocks]
    if {$time eq "" && [llength $clocks] == 0 && [is_spare [get_full_name $pin]]} {
        lappend spares [get_full_name $pin]
        continue
    }
    if {$time eq "" || [llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend insertion [list [get_name [lindex $clocks 0]] [level_of [get_full_name $pin]]] $time
}

# groups of partition pins whose registers exchange data
set groups {}
foreach entry $::env(SKEW_GROUPS) {
    lassign [split $entry =] group patterns
    dict set groups $group [split $patterns ,]
}
set excluded $::env(SKEW_EXCLUDED)

proc register_clock_of {pin} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
            return $candidate
        }
    }
    return ""
}

# Every pair of a launching and a capturing register across each partition pin. A negative skew
# (capture first) costs setup, a positive one costs hold.
set pairs {}
set unjudged {}
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {$port eq $clock_pin} {
            continue
        }
        set group ""
        foreach pattern $excluded {
            if {[string match $pattern $port]} {
                set group excluded
            }
        }
        if {$group eq "excluded"} {
            continue
        }
        dict for {name patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set group $name
                    break
                }
            }
            if {$group ne ""} {
                break
            }
        }
        if {$group eq ""} {
            lappend unjudged "$instance/$port (in no group)"
            continue
        }
        set captures {}
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set register_clock [register_clock_of $end]
            if {$register_clock eq "" || [arrival $register_clock] eq ""} {
                lappend unjudged "$instance/$port (ends at [get_full_name $end], not a register)"
                continue
            }
            lappend captures $register_clock
        }
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {![get_property $start is_clock] || [arrival $start] eq ""} {
                lappend unjudged "$instance/$port (starts at [get_full_name $start], not a register)"
                continue
            }
            foreach capture $captures {
                set skew [expr {[arrival $capture] - [arrival $start]}]
                dict lappend pairs [list $instance $group] \
                    [list $skew [get_full_name $start] [get_full_name $capture]]
            }
        }
    }
}

set file [open $report w]
puts $file "register clock arrival, corner $corner, midway between early and late arrival (ps)"
puts $file [format "%-10s %-8s %9s %8s %8s %8s" clock level registers min mean max]
dict for {key times} $insertion {
    lassign $key clock level
    puts $file [format "%-10s %-8s %9d %8.1f %8.1f %8.1f" $clock $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

puts $file ""
if {$margin > 0} {
    puts $file "skew of register pairs across the partition pins, capture less launch (ps), bound $bound, held to $held"
} else {
    puts $file "skew of register pairs across the partition pins, capture less launch (ps), bound $bound"
}
puts $file [format "%-8s %-10s %6s %8s %8s  %s" instance group pairs min max "worst pair"]
set over 0
set inside_margin 0
set worst_skew 0.0
foreach instance $instances {
    dict for {group patterns} $groups {
        if {![dict exists $pairs [list $instance $group]]} {
            lappend unjudged "$instance $group (no register pair)"
            continue
        }
        set found [lsort -real -index 0 [dict get $pairs [list $instance $group]]]
        set lowest [lindex $found 0]
        set highest [lindex $found end]
        set worst [expr {abs([lindex $lowest 0]) > abs([lindex $highest 0]) ? $lowest : $highest}]
        if {abs([lindex $worst 0]) > abs($worst_skew)} {
            set worst_skew [lindex $worst 0]
        }
        foreach pair $found {
            if {abs([lindex $pair 0]) > $bound} {
                incr over
            } elseif {abs([lindex $pair 0]) > $held} {
                incr inside_margin
            }
        }
        puts $file [format "%-8s %-10s %6d %8.1f %8.1f  %s -> %s" $instance $group [llength $found] \
            [lindex $lowest 0] [lindex $highest 0] [lindex $worst 1] [lindex $worst 2]]
    }
}
foreach line $unclocked {
    puts $file "register with no clock or with two: $line"
}
if {[llength $spares]} {
    puts $file "spare flops with their clocks tied, as planned: [llength $spares]"
}
foreach line $unjudged {
    puts $file "not judged: $line"
}
close $file

if {$margin > 0} {
    puts [format "RESULT %-5s worst skew %.1f ps, %d pairs over %s ps, %d more within %s ps of it, %d unclocked, %d not judged" \
        $corner $worst_skew $over $bound $inside_margin $margin [llength $unclocked] [llength $unjudged]]
} else {
    puts [format "RESULT %-5s worst skew %.1f ps, %d pairs over %s ps, %d unclocked, %d not judged" \
        $corner $worst_skew $over $bound [llength $unclocked] [llength $unjudged]]
}
if {$over || $inside_margin || [llength $unclocked] || [llength $unjudged]} {
    puts "CLOCK SKEW FAIL at $corner"
    exit 1
}
puts "CLOCK SKEW PASS at $corner"
