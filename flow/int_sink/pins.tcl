proc pin_anchor {anchor side} {
    set axis [expr {$side in {north south} ? 0 : 1}]
    lassign [split $anchor :] kind names pattern
    set low {}
    set high {}
    set order {}
    if {$kind eq "pins"} {
        foreach name [split $names ,] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "pins.cfg: no instance $name"
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![string match $pattern $pin]} continue
                set box [$iterm getBBox]
                set from [expr {$axis ? [$box yMin] : [$box xMin]}]
                set to [expr {$axis ? [$box yMax] : [$box xMax]}]
                lappend low $from
                lappend high $to
                dict set order $pin [expr {($from + $to) / 2}]
            }
        }
        # a group between the pins of several instances follows no pin order
        if {[llength [split $names ,]] > 1} {
            set order {}
        }
    } elseif {$kind eq "macros"} {
        foreach inst [instances_of $names] {
            set box [$inst getBBox]
            lappend low [expr {$axis ? [$box yMin] : [$box xMin]}]
            lappend high [expr {$axis ? [$box yMax] : [$box xMax]}]
        }
    } else {
        error "pins.cfg: unknown anchor $anchor"
    }
    if {![llength $low]} {
        error "pins.cfg: anchor $anchor matches nothing"
    }
    set centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
    return [list $centre $order]
}

set side_limits [dict create \
    north [list 0 $notch_x $die_height] \
    south [list 0 $die_width 0] \
    west [list 0 $die_height 0]]
set previous_end [dict create north -1 south -1 west -1]

# A group is centred on its anchor and pushed along the side only as far as the group before it
# needs. Its pins take every second track of the layer.
set config [open $flow_dir/pins.cfg]
while {[gets $config line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set patterns [lassign $line side layer_name anchor]
    lassign [dict get $side_limits $side] side_low side_high edge

    # ports of the group, buses in ascending bit order
    set ports {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "pins.cfg: $pattern matches no port"
        }
        lappend ports {*}$matched
    }

    # tracks of the pin layer across the side
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set span [expr {2 * $pitch * [llength $ports]}]

    set start [expr {[dict get $previous_end $side] + 2 * $pitch}]
    if {$anchor ne "next"} {
        lassign [pin_anchor $anchor $side] centre order
        set start [expr {max($start, $centre - $span / 2)}]
        if {[dict size $order]} {
            # follow the partition's pins: hdr2_data[7] goes with its pin hdr_data[7]
            set keyed {}
            foreach port $ports {
                regsub {^([a-z]+)[0-9]+_} $port {\1_} pin
                if {![dict exists $order $pin]} {
                    error "pins.cfg: $port has no partner $pin on $anchor"
                }
                lappend keyed [list [dict get $order $pin] $port]
            }
            set ports [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
        }
    }
    set start [expr {max($start, $side_low + 2 * $pitch)}]
    set first [lsearch -sorted -integer -bisect $tracks $start]
    set first [expr {max($first + 1, 0)}]
    set last [expr {$first + 2 * ([llength $ports] - 1)}]
    if {$last >= [llength $tracks] || [lindex $tracks $last] > $side_high - 2 * $pitch} {
        error "pins.cfg: the group from [lindex $ports 0] does not fit on the $side side"
    }

    set index $first
    foreach port $ports {
        set along [lindex $tracks $index]
        incr index 2
        if {$side in {north south}} {
            set location [list [um $along] [um $edge]]
        } else {
            set location [list [um $edge] [um $along]]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    }
    dict set previous_end $side [lindex $tracks $last]
    puts [format "pins: %s %s %d pins from %.3f to %.3f um" $side [lindex $ports 0] [llength $ports] \
        [um [lindex $tracks $first]] [um [lindex $tracks $last]]]
}
close $config

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins.cfg: port [$bterm getName] has no place"
    }
}
