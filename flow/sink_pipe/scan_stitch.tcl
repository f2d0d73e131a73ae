set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center_of {inst} {
    set box [$inst getBBox]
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

# scan flops on the chains, synchronizers left out
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[is_synchronizer [$inst getName]]} {
        continue
    }
    lappend flops [list {*}[center_of $inst] $inst]
}
if {[llength $flops] < $scan_chain_count} {
    error "scan: [llength $flops] scan flops for $scan_chain_count chains"
}

# The chains split the flops at the median x, chain 0 in the west, as its ports lie west of those
# of chain 1. Each half is cut into an even number of upright strips. A chain runs north in the
# strip nearest the middle of the partition, then outward through every second strip and back
# inward through the others, alternating north and south, so it starts and ends on the south edge
# near its ports and no link is longer than two strips.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chain_count)))}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set xs [lmap flop $members {lindex $flop 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set strip_count [expr {max(2, 2 * int(round(($east - $west) / ($scan_strip_width * $dbu) / 2.0)))}]
    set strip_width [expr {($east - $west + 1) / double($strip_count)}]
    set strips [lrepeat $strip_count {}]
    foreach flop $members {
        set strip [expr {int(([lindex $flop 0] - $west) / $strip_width)}]
        lset strips $strip [linsert [lindex $strips $strip] end $flop]
    }

    # strips from the middle of the partition outward
    if {$chain < $scan_chain_count / 2.0} {
        set strips [lreverse $strips]
    }
    set visits {}
    for {set strip 0} {$strip < $strip_count} {incr strip 2} {
        lappend visits $strip
    }
    for {set strip [expr {$strip_count - 1}]} {$strip > 0} {incr strip -2} {
        lappend visits $strip
    }

    set order {}
    set north 1
    foreach strip $visits {
        # rows bottom up, each row snaking in x
        set rows [dict create]
        foreach flop [lindex $strips $strip] {
            dict lappend rows [lindex $flop 1] $flop
        }
        set run {}
        set east_bound 1
        foreach y [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $y]]
            if {!$east_bound} {
                set row [lreverse $row]
            }
            lappend run {*}$row
            set east_bound [expr {!$east_bound}]
        }
        if {!$north} {
            set run [lreverse $run]
        }
        lappend order {*}[lmap flop $run {lindex $flop 2}]
        set north [expr {!$north}]
    }
    lappend chains $order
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
puts $chain_file "# chain position instance inversion"
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversion 0
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $inversion"
        # SDFH has only QN, so every flop inverts the chain.
        set previous [[$inst findITerm QN] getNet]
        set inversion [expr {!$inversion}]
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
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
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center_of [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $chain_file "$chain scan_out scan_out\[$chain\] $inversion"
    puts [format "scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order] $chain $chain]
    incr chain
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

# The scan enable reaches the test pins of every scan flop and clock gate through a tree built by
# location: the pins are grouped into compact clusters, each driven by a buffer at its centre, and
# the buffers are grouped in the same way, a few to a buffer, until the port can drive what is
# left. Logic that reads scan_en stays on the port's net. The tree is held as built, since the
# timing-driven placement would otherwise take most of it out and buffer the net anew.
set scan_enable [$block findNet scan_en]
set nodes {}
foreach iterm [$scan_enable getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match {[SI][DC]*} [$master getName]]} {
        lappend nodes [list {*}[center_of [$iterm getInst]] $iterm]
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
