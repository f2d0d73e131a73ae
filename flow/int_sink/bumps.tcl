set bump_plan $flow_dir/bumps.csv
set bump_pitch [expr {50 * $dbu}]
set pad_size [expr {16 * $dbu}]
set feed_step [expr {2 * $dbu}]

set pipe_boxes [lmap inst $pipes {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set hub_box [list 0 0 $hub_width $upper_y]
set north_box [list 0 $north_y $notch_x $die_height]

proc bounding_box {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
set fifo_box [bounding_box $fifo_macros]
set table_box [bounding_box $table_macros]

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

proc middle {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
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

# rows of the array, a pitch apart from the pad row along the north edge
set rows {}
for {set y [expr {$die_height - $pad_size / 2}]} {$y >= $pad_size / 2} {incr y -$bump_pitch} {
    lappend rows $y
}
set north_row [lindex $rows 0]

proc rows_over {box} {
    set over {}
    foreach y $::rows {
        if {$y > [lindex $box 1] && $y < [lindex $box 3]} {
            lappend over $y
        }
    }
    return $over
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Candidate sites {net x y} by region, in the order in which they are kept. A candidate within a
# pitch of a site kept before it is dropped.
set candidates {}

# FIFO memories: VDD over the first memory and VSS in the channel east of the hub, in the row
# through them. Threshold memory: VSS by the west edge and VDD a pitch east, in the row below it.
# Its VSS site then stands as near to the first two FIFO memories as to the table, and takes a
# share of their VSS from the channel site.
set fifo_row [nearest $rows [lindex [middle $fifo_box] 1]]
set hub_channel [expr {($hub_width + [lindex $lower_x 0]) / 2}]
lappend candidates [list VDD [expr {$hub_channel - $bump_pitch}] $fifo_row] [list VSS $hub_channel $fifo_row]
set table_y [lindex [middle $table_box] 1]
foreach y $rows {
    if {$y < $table_y} {
        set table_row $y
        break
    }
}
lappend candidates [list VSS [expr {$pad_size / 2}] $table_row] [list VDD [expr {$pad_size / 2 + $bump_pitch}] $table_row]

# Partitions. Sign-off takes a partition's current in at the middle of each of its M6 pins, that
# is along its middle column, so each partition has a site of each net on that column: VDD_SW in
# the row nearer the partition's middle, VSS in the other. The columns a pitch to either side take
# the other net of each row.
set side_columns {}
foreach box $pipe_boxes {
    lassign [middle $box] column
    set middle_row [nearest [rows_over $box] [lindex [middle $box] 1]]
    foreach y [rows_over $box] {
        set net [expr {$y == $middle_row ? "VDD_SW" : "VSS"}]
        lappend candidates [list $net $column $y]
        foreach side [list [expr {$column - $bump_pitch}] [expr {$column + $bump_pitch}]] {
            if {[box_holds $box $side $y]} {
                lappend side_columns [list [expr {$net eq "VSS" ? "VDD_SW" : "VSS"}] $side $y]
            }
        }
    }
}

# channels between the partitions of a row: VDD, for their cells and the middle channel's
set channel_columns {}
foreach box $pipe_boxes {
    foreach other $pipe_boxes {
        lassign $box x0 y0 x1 y1
        lassign $other u0 v0 u1 v1
        if {$u0 > $x1 && $v0 == $y0} {
            set gap [list $x1 $y0 $u0 $y1]
            lappend channel_columns [lindex [middle $gap] 0] $y0
            foreach y [rows_over $gap] {
                lappend candidates [list VDD [lindex [middle $gap] 0] $y]
            }
        }
    }
}
set candidates [concat $candidates $side_columns]

# North channel: over the upper partitions' columns and the channel between them, VSS above each
# middle column and above the channel, VDD above the side columns.
foreach box $pipe_boxes {
    if {[lindex $box 1] != $upper_y} continue
    lassign [middle $box] column
    foreach x [list [expr {$column - $bump_pitch}] $column [expr {$column + $bump_pitch}]] {
        lappend candidates [list [expr {$x == $column ? "VSS" : "VDD"}] $x $north_row]
    }
}
foreach {x y0} $channel_columns {
    if {$y0 == $upper_y} {
        lappend candidates [list VSS $x $north_row]
    }
}

proc site_name {x y} {
    format "B%03d_%03d" [expr {int(round($x / double($::dbu)))}] [expr {int(round($y / double($::dbu)))}]
}

set sites {}
foreach candidate $candidates {
    lassign $candidate net x y
    if {![pad_on_die $x $y]} continue
    set clear 1
    foreach site $sites {
        lassign $site name other_net u v
        if {hypot($x - $u, $y - $v) < $bump_pitch} {
            set clear 0
        }
    }
    if {$clear} {
        lappend sites [list [site_name $x $y] $net $x $y]
    }
}
set sites [lsort -index 0 $sites]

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
    foreach box [list $::fifo_box $::table_box] memories {"FIFO memories" "threshold memory"} {
        lassign [middle $box] mx my
        foreach net {VDD VSS} {
            set near 0
            foreach site $sites {
                lassign $site name site_net x y
                if {$site_net eq $net && hypot($x - $mx, $y - $my) <= $::bump_pitch} {
                    set near 1
                }
            }
            if {!$near} {
                lappend unmet "no $net site within a pitch of the $memories"
            }
        }
    }
    foreach site $sites {
        lassign $site name net x y
        foreach other $sites {
            lassign $other other_name other_net u v
            if {$other_name ne $name && hypot($x - $u, $y - $v) < $::bump_pitch} {
                lappend unmet "$name stands closer than a pitch to $other_name"
            }
        }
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

# The plan follows from the floorplan and the grid on every run and must equal the committed one,
# from which power_sources.tcl writes the sign-off configuration's feed points.
set unmet [unmet_rules $sites]
foreach rule $unmet {
    puts "bumps: $rule"
}
write_bump_plan $sites $build_dir/bumps.csv
set counts {}
foreach site $sites {
    dict incr counts [lindex $site 1]
}
puts "bumps: [llength $sites] sites, $counts"
if {[llength $unmet]} {
    error "bumps: the plan does not meet its rules; see $build_dir/bumps.csv"
}
proc file_text {file_name} {
    if {![file exists $file_name]} {
        return ""
    }
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    return $text
}
if {[file_text $bump_plan] ne [file_text $build_dir/bumps.csv]} {
    error "bumps: the plan differs from $bump_plan; review $build_dir/bumps.csv and commit it there"
}

# Each site is a pin of its net on the M9 straps under its pad, where the bump lands. VDD and VSS
# keep the ports that the first pdngen pass made at the die edge, and VDD_SW gets its port here.
set m9 [$tech findLayer M9]
foreach site $sites {
    lassign $site name net_name x y
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net $net_name]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }
    set pin [odb::dbBPin_create $port]
    foreach strap [dict get $straps $net_name] {
        lassign $strap x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $x) > $pad_size / 2} continue
        set bottom [expr {max($y0, $y - $pad_size / 2)}]
        set top [expr {min($y1, $y + $pad_size / 2)}]
        if {$top > $bottom} {
            odb::dbBox_create $pin $m9 $x0 $bottom $x1 $top
        }
    }
    $pin setPlacementStatus FIRM
}
