# centre of a cell or a pin
proc center_of {object} {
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
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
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

# ties that hold SI from the scan swap until the chains are stitched
proc release_scan_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_tie_* [$inst getName]]} {
            $inst setDoNotTouch 0
            [output_net $inst] setDoNotTouch 0
        }
    }
}

proc remove_scan_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_tie_* [$inst getName]]} {
            set net [output_net $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# SI of each flop of a chain, in order, leaves its tie for the chain's scan_in or the QN net of the
# flop before it, and every flop gets a line of the chain file. The last QN net is returned.
proc link_chain {chain order chain_file} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    set inversion 0
    set position 0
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
    return $previous
}

# The last QN net drives the scan_out net, freed of its constant, through a buffer at the last flop.
proc buffer_scan_out {chain order last_net out_net chain_file} {
    set master [[ord::get_db] findMaster $::scan_out_buffer]
    set buffer [odb::dbInst_create [ord::get_db_block] $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $out_net
    lassign [center_of [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $chain_file "$chain scan_out scan_out\[$chain\] [expr {[llength $order] % 2}]"
    puts [format "scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order] $chain $chain]
}

# test pins on scan_en, as {x y iterm}: SE of the scan flops and clock gates, at the centre of
# their cells, and the scan_en pins of hardened blocks
proc scan_enable_loads {} {
    set nodes {}
    foreach iterm [[[ord::get_db_block] findNet scan_en] getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SE" && [string match {[SI][DC]*} [$master getName]]} {
            lappend nodes [list {*}[center_of [$iterm getInst]] $iterm]
        } elseif {$pin eq "scan_en" && [$master isBlock]} {
            lappend nodes [list {*}[center_of $iterm] $iterm]
        }
    }
    return $nodes
}

# The scan enable reaches its test pins through a tree built by location: the pins are grouped
# into compact clusters, each driven by a buffer at its centre, and the buffers are grouped in the
# same way, a few to a buffer, until the port can drive what is left. Logic that reads scan_en
# stays on the port's net. The tree is held as built, since the timing-driven placement would
# otherwise take most of it out and buffer the net anew.
proc build_scan_enable_tree {nodes} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set tree {}
    set level 0
    set fanout $::scan_enable_fanout
    while {[llength $nodes] > $::scan_enable_branching} {
        set buffers $::scan_enable_buffers
        set master [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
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
        set fanout $::scan_enable_branching
        incr level
    }
    foreach object $tree {
        $object setDoNotTouch 1
    }
}

# The constant that the RTL drives on a scan output leaves with its driver, and with the tie cell
# behind that driver when nothing else uses it.
proc free_scan_out {out_net} {
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        foreach input [$driver getITerms] {
            set input_net [$input getNet]
            if {![$input isInputSignal] || $input_net eq "NULL"} {
                continue
            }
            $input disconnect
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                set source [[lindex [$input_net getITerms] 0] getInst]
                if {[string match TIE* [[$source getMaster] getName]]} {
                    odb::dbInst_destroy $source
                    odb::dbNet_destroy $input_net
                }
            }
        }
        odb::dbInst_destroy $driver
    }
}
