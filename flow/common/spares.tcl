# Spare cells (section Spare cells of the plan): islands of unused cells, spread over each unit's
# registers, so that a later fix can be made in metal alone. Every input of an island's spares is
# tied to its TIELO cell, every output is left open, and the island's TIEHI cell stands open
# beside them for a fix that needs a 1. The spare flops' clock pins are tied like the rest, so
# they hang on no clock tree, and they are scan flops kept off the chains.
#
# insert_spares KINDS CONFIG REPORT places the islands of CONFIG (unit, gap and distance lines)
# with the kinds of KINDS on the placed database, legalizes them and writes REPORT: one line for
# each spare, then the count and area by kind, and the largest distance from a register to the
# nearest spare of each kind.

# lines of a plan file, comments and blank lines left out
proc spare_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend lines $line
    }
    close $file
    return $lines
}

proc spare_read_kinds {path} {
    set kinds {}
    set ties {}
    foreach line [spare_lines $path] {
        switch -- [lindex $line 0] {
            kind {
                lassign $line - name master count
                if {![string is integer -strict $count] || $count < 1} {
                    error "spares: $path: bad count in '$line'"
                }
                lappend kinds [list $name $master $count]
            }
            tie {
                lassign $line - level master
                dict set ties $level $master
            }
            default {
                error "spares: $path: unparsed line '$line'"
            }
        }
    }
    if {![dict exists $ties low] || ![dict exists $ties high] || [llength $kinds] == 0} {
        error "spares: $path names no kinds or not both tie cells"
    }
    list $kinds $ties
}

proc spare_read_config {path} {
    set units {}
    set gap 0
    set distance ""
    foreach line [spare_lines $path] {
        switch -- [lindex $line 0] {
            unit {
                lassign $line - name prefix islands
                if {![string is integer -strict $islands] || $islands < 1} {
                    error "spares: $path: bad island count in '$line'"
                }
                lappend units [list $name $prefix $islands]
            }
            gap {
                set gap [lindex $line 1]
            }
            distance {
                set distance [lindex $line 1]
            }
            default {
                error "spares: $path: unparsed line '$line'"
            }
        }
    }
    if {[llength $units] == 0 || $distance eq ""} {
        error "spares: $path names no units or no distance"
    }
    list $units $gap $distance
}

proc spare_is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]
}

# centre of every register that is not a spare, in um: name x y
proc spare_registers {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_register [$inst getMaster]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $registers
}

proc spare_distance {x0 y0 x1 y1} {
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc spare_median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# k centres over the points, by Lloyd's rounds with Manhattan distance and medians, from points
# taken at even steps along the longer side of their box
proc spare_centres {points k} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$wide} {
        set sorted [lsort -real -index 1 [lsort -real -index 2 $points]]
    } else {
        set sorted [lsort -real -index 2 [lsort -real -index 1 $points]]
    }
    set count [llength $sorted]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        set point [lindex $sorted [expr {int(($i + 0.5) * $count / $k)}]]
        lappend centres [list [lindex $point 1] [lindex $point 2]]
    }
    for {set round 0} {$round < 40} {incr round} {
        set groups [lrepeat $k {}]
        foreach point $points {
            lassign $point - x y
            set best 0
            set best_distance 1e12
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set d [spare_distance $x $y $cx $cy]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            lset groups $best [linsert [lindex $groups $best] end [list $x $y]]
        }
        set moved {}
        for {set i 0} {$i < $k} {incr i} {
            set group [lindex $groups $i]
            if {[llength $group] == 0} {
                lappend moved [lindex $centres $i]
                continue
            }
            set gx {}
            set gy {}
            foreach point $group {
                lappend gx [lindex $point 0]
                lappend gy [lindex $point 1]
            }
            lappend moved [list [spare_median $gx] [spare_median $gy]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

# distance from a register to the nearest of the centres
proc spare_nearest {x y centres} {
    set best 1e12
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, [spare_distance $x $y $cx $cy])}]
    }
    return $best
}

# Gap islands: each goes to the median of the registers that lie more than the distance from every
# island, taken within that distance of the farthest of them.
proc spare_gap_centres {registers centres gap distance} {
    set added {}
    for {set i 0} {$i < $gap} {incr i} {
        set far {}
        set farthest ""
        set farthest_distance -1
        foreach register $registers {
            lassign $register - x y
            set d [spare_nearest $x $y [concat $centres $added]]
            if {$d > $distance} {
                lappend far [list $x $y]
            }
            if {$d > $farthest_distance} {
                set farthest [list $x $y]
                set farthest_distance $d
            }
        }
        lassign $farthest fx fy
        set near {}
        foreach point $far {
            if {[spare_distance {*}$point $fx $fy] <= $distance} {
                lappend near $point
            }
        }
        if {[llength $near] == 0} {
            set near [list $farthest]
        }
        set gx {}
        set gy {}
        foreach point $near {
            lappend gx [lindex $point 0]
            lappend gy [lindex $point 1]
        }
        lappend added [list [spare_median $gx] [spare_median $gy]]
    }
    return $added
}

# One island at x y (um): its cells in rows of about 4 um centred there, for the detailed placer to
# legalize. Returns the island's instances.
proc spare_island {name x y kinds ties} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set insts {}
    set low [odb::dbInst_create $block [$db findMaster [dict get $ties low]] ${name}_tielo]
    set high [odb::dbInst_create $block [$db findMaster [dict get $ties high]] ${name}_tiehi]
    set net [odb::dbNet_create $block ${name}_tielo_net]
    $net setSigType SIGNAL
    foreach mterm [[$low getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$low findITerm [$mterm getName]] connect $net
        }
    }
    lappend insts $low $high
    foreach kind $kinds {
        lassign $kind kind_name master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${name}_${kind_name}$i]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $net
                }
            }
            lappend insts $inst
        }
    }
    # rows of about 4 um, centred on the island's place
    set row_height [expr {round(0.27 * $dbu)}]
    set width_limit [expr {round(4.0 * $dbu)}]
    set rows {}
    set row {}
    set row_width 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$row_width + $width > $width_limit && [llength $row]} {
            lappend rows $row
            set row {}
            set row_width 0
        }
        lappend row $inst
        incr row_width $width
    }
    lappend rows $row
    set y0 [expr {round($y * $dbu) - [llength $rows] * $row_height / 2}]
    foreach row $rows {
        set row_width 0
        foreach inst $row {
            incr row_width [[$inst getMaster] getWidth]
        }
        set x0 [expr {round($x * $dbu) - $row_width / 2}]
        foreach inst $row {
            $inst setLocation $x0 $y0
            $inst setPlacementStatus PLACED
            incr x0 [[$inst getMaster] getWidth]
        }
        incr y0 $row_height
    }
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    return $insts
}

proc insert_spares {kinds_path config_path report_path} {
    lassign [spare_read_kinds $kinds_path] kinds ties
    lassign [spare_read_config $config_path] units gap distance
    set registers [spare_registers]
    set islands {}
    foreach unit $units {
        lassign $unit unit_name prefix count
        set points {}
        foreach register $registers {
            if {[string first $prefix [lindex $register 0]] == 0} {
                lappend points $register
            }
        }
        if {[llength $points] < $count} {
            error "spares: unit $unit_name ($prefix) has [llength $points] registers for $count islands"
        }
        set i 0
        foreach centre [spare_centres $points $count] {
            lappend islands [list spare_${unit_name}_$i {*}$centre]
            incr i
        }
    }
    set centres {}
    foreach island $islands {
        lappend centres [lrange $island 1 2]
    }
    set i 0
    foreach centre [spare_gap_centres $registers $centres $gap $distance] {
        lappend islands [list spare_gap_$i {*}$centre]
        incr i
    }

    set spares {}
    foreach island $islands {
        lassign $island name x y
        lappend spares {*}[spare_island $name $x $y $kinds $ties]
    }
    global_connect
    detailed_placement
    check_placement
    # held where they are, so that later legalization moves other cells around them
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }
    spare_report $spares $registers $kinds $distance $report_path
    return [llength $spares]
}

# the report of the islands as placed, with the largest distance from a register to each kind
proc spare_report {spares registers kinds distance report_path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $report_path w]
    puts $report "# spare cells: instance master x y (um, lower left), written by flow/common/spares.tcl"
    set by_kind {}
    set area {}
    foreach inst $spares {
        set name [$inst getName]
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $report [format "spare %s %s %.3f %.3f" $name [$master getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        regexp {_([a-z]+)[0-9]*$} $name -> kind
        dict lappend by_kind $kind [list $x $y]
        if {![dict exists $area $kind]} {
            dict set area $kind 0.0
        }
        dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    set total 0.0
    dict for {kind places} $by_kind {
        puts $report [format "count %s %d area %.2f" $kind [llength $places] [dict get $area $kind]]
        set total [expr {$total + [dict get $area $kind]}]
    }
    puts $report [format "total %d area %.2f" [llength $spares] $total]
    foreach kind $kinds {
        set kind_name [lindex $kind 0]
        set worst 0.0
        set worst_register ""
        foreach register $registers {
            lassign $register name x y
            set d [spare_nearest $x $y [dict get $by_kind $kind_name]]
            if {$d > $worst} {
                set worst $d
                set worst_register $name
            }
        }
        puts $report [format "distance %s %.1f %s" $kind_name $worst $worst_register]
        puts [format "spares: farthest register from a %s spare %.1f um (%s), plan %s um" $kind_name $worst \
            $worst_register $distance]
    }
    close $report
}
