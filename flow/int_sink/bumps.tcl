set bump_plan $flow_dir/bumps.csv
set bump_pitch [expr {50 * $dbu}]
set pad_size [expr {16 * $dbu}]
set search_step [expr {$dbu / 2}]
set feed_step [expr {2 * $dbu}]

set pipe_boxes [lmap inst $pipes {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set hub_box [list 0 0 $hub_width $upper_y]
set north_box [list 0 $north_y $notch_x $die_height]

set straps {}
foreach net_name {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

proc box_holds {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc edge_distance {box x y} {
    lassign $box x0 y0 x1 y1
    if {[box_holds $box $x $y]} {
        return [expr {min(min($x - $x0, $x1 - $x), min($y - $y0, $y1 - $y))}]
    }
    set dx [expr {max(max($x0 - $x, $x - $x1), 0)}]
    set dy [expr {max(max($y0 - $y, $y - $y1), 0)}]
    return [expr {hypot($dx, $dy)}]
}

proc over_partition {x y} {
    foreach box $::pipe_boxes {
        if {[box_holds $box $x $y]} {
            return 1
        }
    }
    return 0
}

proc pad_on_die {x y} {
    set half [expr {$::pad_size / 2}]
    foreach corner [list [list -$half -$half] [list $half -$half] [list -$half $half] [list $half $half]] {
        lassign $corner dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < 0 || $py < 0 || $px > $::die_width || $py > $::die_height} {
            return 0
        }
        if {$px > $::notch_x && $py > $::notch_y} {
            return 0
        }
    }
    return 1
}

# Feed points of one site: {x y} on each M9 strap of its net under the pad, every feed step along
# the length of strap that the pad covers. M9 is thin enough that a single point a strap would
# read the drop of the pad's own width as well.
proc feed_points {net x y} {
    set points {}
    foreach strap [dict get $::straps $net] {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $::pad_size / 2} {
            continue
        }
        for {set along [expr {$y - $::pad_size / 2}]} {$along <= $y + $::pad_size / 2} {incr along $::feed_step} {
            if {$along >= $y0 && $along <= $y1} {
                lappend points [list $centre $along]
            }
        }
    }
    return $points
}

# Sites of one array origin, {name net x y}. A site counts as over the region that holds its
# centre: over a partition the sites alternate VDD_SW and VSS in a checkerboard, elsewhere VDD
# and VSS.
proc array_sites {origin_x origin_y} {
    set sites {}
    for {set column 0} {$origin_x + $column * $::bump_pitch < $::die_width} {incr column} {
        for {set row 0} {$origin_y + $row * $::bump_pitch < $::die_height} {incr row} {
            set x [expr {$origin_x + $column * $::bump_pitch}]
            set y [expr {$origin_y + $row * $::bump_pitch}]
            if {![pad_on_die $x $y]} continue
            set even [expr {($column + $row) % 2 == 0}]
            if {[over_partition $x $y]} {
                set net [expr {$even ? "VDD_SW" : "VSS"}]
            } else {
                set net [expr {$even ? "VDD" : "VSS"}]
            }
            lappend sites [list [format "B%02d_%02d" $column $row] $net $x $y]
        }
    }
    return $sites
}

proc count_sites {sites box net} {
    set count 0
    foreach site $sites {
        lassign $site name site_net x y
        if {$site_net eq $net && [box_holds $box $x $y]} {
            incr count
        }
    }
    return $count
}

proc unmet_rules {sites} {
    set unmet {}
    foreach box $::pipe_boxes inst $::pipes {
        foreach net {VDD_SW VSS} {
            if {[count_sites $sites $box $net] < 3} {
                lappend unmet "fewer than three $net sites over [$inst getName]"
            }
        }
    }
    foreach box [list $::hub_box $::north_box] region {hub "north channel"} {
        foreach net {VDD VSS} {
            if {[count_sites $sites $box $net] < 1} {
                lappend unmet "no $net site over the $region"
            }
        }
    }
    foreach site $sites {
        lassign $site name net x y
        if {![pad_on_die $x $y]} {
            lappend unmet "$name is not on the die"
        } elseif {$net eq "VDD_SW" && ![over_partition $x $y]} {
            lappend unmet "$name carries VDD_SW outside the partitions"
        } elseif {$net eq "VDD" && [over_partition $x $y]} {
            lappend unmet "$name carries VDD over a partition"
        } elseif {![llength [feed_points $net $x $y]]} {
            lappend unmet "$name has no M9 strap of $net under its pad"
        }
    }
    return $unmet
}

proc write_bump_plan {sites file_name} {
    set csv [open $file_name w]
    puts $csv "# generated by flow/int_sink/bumps.tcl from the floorplan; feed points lie on M9"
    puts $csv "bump,net,x_um,y_um,feed_x_um,feed_y_um"
    foreach site $sites {
        lassign $site name net x y
        foreach point [feed_points $net $x $y] {
            lassign $point feed_x feed_y
            puts $csv [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name $net [um $x] [um $y] [um $feed_x] [um $feed_y]]
        }
    }
    close $csv
}

# The committed plan stays while it meets every rule on this floorplan. Otherwise a new plan goes
# to the build folder and the step stops, since the plan must be committed: it takes the array
# origin that meets the rules and keeps the sites farthest from the partitions' edges.
set sites {}
set unmet [list "no committed plan"]
if {[file exists $bump_plan]} {
    set csv [open $bump_plan]
    foreach line [split [read $csv] \n] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string match B* [lindex $fields 0]]} continue
        lassign $fields name net x y
        set site [list $name $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$site ni $sites} {
            lappend sites $site
        }
    }
    close $csv
    set unmet [unmet_rules $sites]
}
proc plan_rows {file_name} {
    set rows {}
    set csv [open $file_name]
    foreach line [split [read $csv] \n] {
        if {[string match B* $line]} {
            lappend rows $line
        }
    }
    close $csv
    return $rows
}
proc clearance {sites} {
    set nearest inf
    foreach site $sites {
        lassign $site name net x y
        foreach box $::pipe_boxes {
            set nearest [expr {min($nearest, [edge_distance $box $x $y])}]
        }
    }
    return $nearest
}

# A plan whose sites meet every rule but whose feed points no longer match the grid is written
# again with the same sites.
if {![llength $unmet]} {
    write_bump_plan $sites $build_dir/bumps.csv
    if {[plan_rows $build_dir/bumps.csv] ne [plan_rows $bump_plan]} {
        error "bumps: the feed points of the committed plan differ from the grid; review $build_dir/bumps.csv\
            and commit it as $bump_plan"
    }
    puts [format "bumps: the committed plan of %d sites meets every rule, %.2f um from the nearest partition edge" \
        [llength $sites] [um [clearance $sites]]]
    file copy -force $bump_plan $build_dir/bumps.csv
    return
}
foreach rule $unmet {
    puts "bumps: committed plan, $rule"
}

# a new plan
set best {}
for {set origin_x 0} {$origin_x < $bump_pitch} {incr origin_x $search_step} {
    for {set origin_y 0} {$origin_y < $bump_pitch} {incr origin_y $search_step} {
        set candidate [array_sites $origin_x $origin_y]
        set score [list [llength [unmet_rules $candidate]] [expr {-[clearance $candidate]}]]
        if {![llength $best] || [lindex $score 0] < [lindex $best 0 0] ||
            ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
            set best [list $score $candidate $origin_x $origin_y]
        }
    }
}
lassign $best score sites origin_x origin_y
foreach rule [unmet_rules $sites] {
    puts "bumps: new plan, $rule"
}
write_bump_plan $sites $build_dir/bumps.csv
puts [format "bumps: new plan of %d sites, origin (%.1f, %.1f) um, %.1f um from the nearest partition edge" \
    [llength $sites] [um $origin_x] [um $origin_y] [um [expr {-[lindex $score 1]}]]]
error "bumps: the committed plan does not fit this floorplan; review $build_dir/bumps.csv and commit it as $bump_plan"
