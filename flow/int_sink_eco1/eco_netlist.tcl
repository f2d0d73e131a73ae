set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
set release_dir $::env(RELEASE_DIR)
source $flow_dir/settings.tcl
source $flow_dir/platform.tcl

read_db $release_dir/6_final.odb
source $build_dir/eco_cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the routed top"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed top"
    }
    return $inst
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc create_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name, the name is taken"
    }
    lappend ::eco_new_insts $inst
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# a reference of the patch: an existing net, a port, a new net or an added register's output
proc source_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            return [find_net $name]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
        new {
            return [new_net $name]
        }
        register {
            return [new_net "eco1_[dict get $::added_registers $name]_$pin"]
        }
    }
    error "eco: reference $reference not understood"
}

# added registers, clocked from the leaf net of a register of theirs in the layout
set eco_new_insts {}
set added_registers {}
foreach entry $eco_added_registers {
    lassign $entry name master base clock_reference
    set inst [create_inst $name $master]
    dict set added_registers $base $name
    set clock_net [[[find_inst $clock_reference] findITerm CLK] getNet]
    connect $inst CLK $clock_net
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            connect $inst [$mterm getName] [new_net "eco1_${name}_[$mterm getName]"]
        }
    }
    puts "eco: register $name added on clock net [$clock_net getName]"
}

# cells of the new cones
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [create_inst $name $master]
    foreach {pin net_name} $outputs {
        connect $inst $pin [new_net $net_name]
    }
    foreach {pin reference} $inputs {
        connect $inst $pin [source_net $reference]
    }
}

# the changed inputs onto the new cones; their old nets and every net of a new cell lose their
# wires in the route step
set old_nets {}
set touched {}
foreach entry $eco_sinks {
    lassign $entry name pin reference
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
    }
    $iterm connect [source_net $reference]
}

# Cells that drive nothing any more go, back to the registers, with their nets.
set removed {}
while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
                lappend old_nets [$input_net getName]
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach inst $eco_new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set touched_file [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $touched_file $name
    }
}
close $touched_file

set report [open $build_dir/eco_netlist.txt w]
puts $report "added [llength $eco_new_insts]"
foreach inst $eco_new_insts {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "removed [llength $removed]"
foreach line $removed {
    puts $report "  $line"
}
close $report
puts "eco: [llength $eco_new_insts] cells added, [llength $removed] cells removed"

global_connect

# Each new cell takes the run of fill cells nearest to the centre of the cells that it connects to.
# Every other cell is locked while the new ones are legalised.
# fill and decap cells by row, in order along the row
set fill_rows {}
foreach fill [$block getInsts] {
    set name [[$fill getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        set box [$fill getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $fill]
    }
}
dict for {row fills} $fill_rows {
    dict set fill_rows $row [lsort -integer -index 0 $fills]
}

# The run of abutting fill cells nearest to a spot that is at least as wide as a cell, within
# eight rows: its corner, orientation and cells. The run's cells leave the rows' table.
proc fill_run {x y width} {
    set best {}
    dict for {row fills} $::fill_rows {
        if {abs($row - $y) > 8 * 270} {
            continue
        }
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fills $first 0]
            set end [lindex $fills $first 1]
            set last $first
            while {$end - $start < $width && $last + 1 < $count && [lindex $fills [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $fills $last 1]
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start - $x) + abs($row - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $row $first $last $start]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no run of fill near [expr {$x / 1000.0}] [expr {$y / 1000.0}] is wide enough"
    }
    lassign $best distance row first last start
    set fills [dict get $::fill_rows $row]
    set run {}
    foreach entry [lrange $fills $first $last] {
        lappend run [lindex $entry 2]
    }
    set orient [[lindex $run 0] getOrient]
    dict set ::fill_rows $row [lreplace $fills $first $last]
    return [list $start $row $orient $run]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set freed 0
set unplaced $eco_new_insts
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst isPlaced]} {
                    lassign [$other_inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        lassign [fill_run $x $y [[$inst getMaster] getWidth]] run_x run_y orient fills
        foreach fill $fills {
            odb::dbInst_destroy $fill
        }
        incr freed [llength $fills]
        $inst setOrient $orient
        $inst setLocation $run_x $run_y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: [llength $waiting] new cells connect to no placed cell"
    }
    set unplaced $waiting
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: $freed fill and decap cells taken out for the new cells"

write_db $build_dir/1_eco_netlist.odb
