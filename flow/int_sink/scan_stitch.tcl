set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Cuts a list of {x y item} into the fewest groups of at most size items, each group a compact
# box, by cutting the longer side of the box where the item count divides the groups evenly.
proc cluster {points size} {
    set groups [expr {int(ceil([llength $points] / double($size)))}]
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {int(round([llength $sorted] * ($groups / 2) / double($groups)))}]
    concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]
}

# Orders a list of {x y item} as a path from the point nearest {x y}, always to the nearest
# point not yet taken. Points are kept in square buckets, searched in rings around the last one.
proc nearest_path {points start_x start_y} {
    set bucket [expr {10 * $::dbu}]
    set buckets [dict create]
    set index 0
    foreach point $points {
        lassign $point x y
        dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] $index
        incr index
    }
    set left [llength $points]
    set taken [lrepeat $left 0]
    set x $start_x
    set y $start_y
    set order {}
    while {$left > 0} {
        set column [expr {$x / $bucket}]
        set row [expr {$y / $bucket}]
        set best -1
        set best_distance 0
        for {set ring 0} {1} {incr ring} {
            # a point in a ring further out is at least (ring - 1) buckets away
            if {$best >= 0 && ($ring - 1) * $bucket > $best_distance} {
                break
            }
            if {$ring > 1000} {
                break
            }
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} {
                        continue
                    }
                    set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {![dict exists $buckets $key]} {
                        continue
                    }
                    foreach candidate [dict get $buckets $key] {
                        if {[lindex $taken $candidate]} {
                            continue
                        }
                        lassign [lindex $points $candidate] px py
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        lset taken $best 1
        incr left -1
        lassign [lindex $points $best] x y item
        lappend order $item
    }
    return $order
}

# scan flops on the chains, by the clock port behind each
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend domains $source [list {*}[center_of $inst] $inst]
}
set chain_clocks [dict create]
foreach {chain clock} $scan_chains {
    dict lappend chain_clocks $clock $chain
}
foreach clock [dict keys $domains] {
    if {![dict exists $chain_clocks $clock]} {
        error "scan: flops on $clock have no chain"
    }
}

# The chains of one clock split its flops at the median x, the first chain in the west, nearest
# the scan ports. Each chain starts at the flop nearest its scan_in port and goes on to the nearest
# flop not yet on it.
set chains [dict create]
dict for {clock chain_list} $chain_clocks {
    set members [lsort -integer -index 0 [dict get $domains $clock]]
    set per_chain [expr {int(ceil([llength $members] / double([llength $chain_list])))}]
    set part 0
    foreach chain $chain_list {
        set group [lrange $members [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
        lassign [pin_center [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]] port_x port_y
        dict set chains $chain [nearest_path $group $port_x $port_y]
        incr part
    }
}

# Stitching. SI leaves its tie for the QN net of the flop before it, or the chain's scan_in, and
# the last QN drives scan_out through a buffer in place of the constant that the RTL ties there.
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [output_net $inst] setDoNotTouch 0
    }
}
set buffer_master [$db findMaster $scan_out_buffer]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position element inversion"

# Chains 0 to 7 pass the partitions: scan_in[2k+j] enters chain j of u_pipek, whose scan_out[j]
# leaves through its clamp gate to scan_out[2k+j]. The flops inside are in the partition's own
# list, which also gives the chain's inversion.
set pipe_inversion [dict create]
set pipe_chain_file build/sink_pipe/scan_chains.txt
if {[file exists $pipe_chain_file]} {
    set pipe_chains [open $pipe_chain_file]
    foreach line [split [read $pipe_chains] \n] {
        if {[regexp {^(\d+) scan_out \S+ (\d)$} $line -> pipe_chain inversion]} {
            dict set pipe_inversion $pipe_chain $inversion
        }
    }
    close $pipe_chains
}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set inst [$block findInst u_pipe$pipe]
    for {set pipe_chain 0} {$pipe_chain < 2} {incr pipe_chain} {
        set chain [expr {2 * $pipe + $pipe_chain}]
        set inversion [expr {[dict exists $pipe_inversion $pipe_chain] ? [dict get $pipe_inversion $pipe_chain] : "?"}]
        puts $chain_file "$chain scan_in scan_in\[$chain\] 0"
        puts $chain_file "$chain partition u_pipe$pipe/scan_in\[$pipe_chain\]..u_pipe$pipe/scan_out\[$pipe_chain\] $inversion"
        set clamp NULL
        foreach iterm [[[$inst findITerm "scan_out\[$pipe_chain\]"] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match AND* [[[$iterm getInst] getMaster] getName]]} {
                set clamp [$iterm getInst]
            }
        }
        if {$clamp eq "NULL"} {
            error "scan: u_pipe$pipe/scan_out\[$pipe_chain\] reaches no clamp gate"
        }
        puts $chain_file "$chain clamp [string map {\\ {}} [$clamp getName]] $inversion"
        puts $chain_file "$chain scan_out scan_out\[$chain\] $inversion"
    }
}

dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set inversion 0
    set position 0
    puts $chain_file "$chain scan_in scan_in\[$chain\] 0"
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $inversion"
        # SDFH has only QN, so every flop inverts the chain.
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $previous
        }
        set inversion [expr {!$inversion}]
        incr position
    }

    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]] && [output_net $driver] eq "NULL"} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center_of [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $chain_file "$chain scan_out scan_out\[$chain\] $inversion"
    puts [format "scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order] $chain $chain]
}
close $chain_file

# the ties that held SI until now
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [output_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# The scan enable reaches the test pins of every scan flop and clock gate, and the partitions'
# scan_en pins, through a tree built by location: the pins are grouped into compact clusters,
# each driven by a buffer at its centre, and the buffers are grouped in the same way, a few to a
# buffer, until the port can drive what is left. Logic that reads scan_en stays on the port's net.
# The tree is held as built, since the timing-driven placement would otherwise take most of it out
# and buffer the net anew.
set scan_enable [$block findNet scan_en]
set nodes {}
foreach iterm [$scan_enable getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [string match {[SI][DC]*} [$master getName]]} {
        lappend nodes [list {*}[center_of [$iterm getInst]] $iterm]
    } elseif {$pin eq "scan_en" && [$master getName] eq "sink_pipe"} {
        lappend nodes [list {*}[pin_center $iterm] $iterm]
    }
}
set tree {}
set level 0
set fanout $scan_enable_fanout
while {[llength $nodes] > $scan_enable_branching} {
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    set parents {}
    set index 0
    foreach group [cluster $nodes $fanout] {
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
        set x 0
        set y 0
        foreach node $group {
            lassign $node node_x node_y iterm
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $node_x}]
            set y [expr {$y + $node_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend parents [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan: scan_en tree level $level has [llength $parents] [$master getName]"
    set nodes $parents
    set fanout $scan_enable_branching
    incr level
}
foreach object $tree {
    $object setDoNotTouch 1
}
global_connect
