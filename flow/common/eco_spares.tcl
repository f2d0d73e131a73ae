# Metal-only ECO on spare cells: the table of used spares and rewired pins, the netlist edit it
# gives, and the held wiring for the router (section ECO 2 of the plan).

# rows of a spare map: kind instance island distance {pin net ...} function
proc read_spare_map {path} {
    set rows {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set split [string first " -- " $line]
        if {$split < 0} {
            error "eco: $path:$number has no function after --"
        }
        set function [string trim [string range $line [expr {$split + 4}] end]]
        set words [regexp -all -inline {\S+} [string range $line 0 [expr {$split - 1}]]]
        if {[llength $words] < 5} {
            error "eco: $path:$number: too few fields"
        }
        lassign $words kind instance island distance
        if {$kind ni {spare rewire}} {
            error "eco: $path:$number: unknown kind $kind"
        }
        set pins {}
        foreach word [lrange $words 4 end] {
            if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
                error "eco: $path:$number: bad connection $word"
            }
            lappend pins $pin $net
        }
        lappend rows [list $kind $instance $island $distance $pins $function]
    }
    close $file
    return $rows
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# lower-left corner of an instance, um
proc eco_origin {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Apply the map. Returns the names of every net whose pins changed, new nets included. A net left
# without pins is removed, and its name is not returned.
proc apply_spare_map {rows} {
    set block [ord::get_db_block]

    # the island's constants: @low is its tie-low net, @high the net that the map gives its tie high
    set high_nets {}
    foreach row $rows {
        lassign $row kind instance island distance pins
        if {[string match *_tiehi $instance]} {
            dict set high_nets $island [dict get $pins H]
        }
    }

    set changed {}
    set touched_insts {}
    foreach row $rows {
        lassign $row kind instance island distance pins function
        set inst [eco_find_inst $instance]
        # the release holds spares and their tie nets dont_touch against repairs
        set inst_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$kind eq "spare" && ![string match spare_* $instance]} {
            error "eco: $instance is not a spare"
        }
        if {$kind eq "rewire" && [string match spare_* $instance]} {
            error "eco: $instance is a spare, which takes a spare row"
        }
        foreach {pin name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $instance has no pin $pin"
            }
            if {$name eq "@low"} {
                set name "spare_${island}_tielo_net"
            } elseif {$name eq "@high"} {
                if {![dict exists $high_nets $island]} {
                    error "eco: $instance/$pin takes @high, but island $island's tie high has no row"
                }
                set name [dict get $high_nets $island]
            }
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old getName] eq $name} {
                continue
            }
            if {$old ne "NULL"} {
                lappend changed [$old getName]
                set net_touch [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $net_touch
            }
            if {$name ne "-"} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                    $net setSigType SIGNAL
                }
                set net_touch [$net isDoNotTouch]
                $net setDoNotTouch 0
                $iterm connect $net
                $net setDoNotTouch $net_touch
                lappend changed $name
            }
            puts [format "eco: %s/%s %s -> %s" $instance $pin \
                [expr {$old eq "NULL" ? "open" : [$old getName]}] $name]
        }
        $inst setDoNotTouch $inst_touch
        if {$kind eq "spare"} {
            dict set touched_insts $instance $distance
        }
    }

    # Measured distance of each spare to the farthest cell that it connects: the driver of each
    # input, the loads of its output, tie cells aside.
    foreach {instance distance} $touched_insts {
        set inst [eco_find_inst $instance]
        lassign [eco_origin $inst] x y
        set farthest 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$other isOutputSignal] == $output
                    || [string match TIE* [[$cell getMaster] getName]]} {
                    continue
                }
                lassign [eco_origin $cell] cx cy
                set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
            }
        }
        puts [format "eco: spare %s distance %.1f um (table %s)" $instance $farthest $distance]
        if {abs($farthest - $distance) > 0.5} {
            error "eco: $instance lies [format %.1f $farthest] um from its farthest cell, the table says $distance"
        }
    }

    # nets left without pins go
    set ::eco_removed_nets {}
    set result {}
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 0
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            lappend ::eco_removed_nets $name
            puts "eco: net $name removed, no pin is left on it"
            continue
        }
        lappend result $name
    }
    return $result
}

# layers that a net's wire touches, vias by their cut layer
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Every routed net but the changed ones becomes special, its wiring special wires of the same
# shapes, so that the router treats it as fixed metal and moves nothing of it. Only a scratch
# database may be changed so: the held nets go back from the release's DEF.
proc hold_other_nets {changed} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $net setSpecial
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    return $held
}

# The routed wiring of the named nets, read from a DEF of the same design into this database, so
# that the rest of the database stays as it was written. Paths, vias and patches are taken.
proc import_def_wires {def_path names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set file [open $def_path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set stop [string first "\nEND NETS" $text]
    if {$start < 0 || $stop < 0} {
        error "eco: $def_path has no NETS section"
    }
    set nets [string range $text $start $stop]
    set imported 0
    foreach name $names {
        set escaped [string map {\[ \\\[ \] \\\] / \\/} $name]
        set from -1
        foreach candidate [list $escaped $name] {
            set from [string first "\n    - $candidate " $nets]
            if {$from >= 0} {
                break
            }
        }
        if {$from < 0} {
            error "eco: net $name is not in $def_path"
        }
        set end [string first ";" $nets $from]
        set entry [string range $nets $from $end]
        set routed [string first "+ ROUTED" $entry]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        # a net left with its driver alone needs no wire
        if {$routed < 0} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco: net $name has no wiring in $def_path"
            }
            puts "eco: net $name keeps one pin and no wire"
            continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set tokens [regexp -all -inline {\(|\)|\*|[^\s()]+} [string range $entry [expr {$routed + 8}] end]]
        set x 0
        set y 0
        set index 0
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "NEW" || $index == 0} {
                if {$token eq "NEW"} {
                    incr index
                }
                set layer [$tech findLayer [lindex $tokens $index]]
                if {$layer eq "NULL"} {
                    error "eco: net $name: no layer [lindex $tokens $index]"
                }
                $encoder newPath $layer ROUTED
                incr index
            } elseif {$token eq "("} {
                set point [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]]
                if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
                    error "eco: net $name: a point that is not handled near token $index"
                }
                if {[lindex $point 0] ne "*"} {
                    set x [lindex $point 0]
                }
                if {[lindex $point 1] ne "*"} {
                    set y [lindex $point 1]
                }
                $encoder addPoint $x $y
                incr index 4
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            } elseif {$token eq ";"} {
                break
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "eco: net $name: unknown word $token"
                    }
                    $encoder addVia $via
                }
                incr index
            }
        }
        $encoder end
        incr imported
    }
    return $imported
}
