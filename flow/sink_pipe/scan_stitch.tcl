source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
# the last QN drives scan_out through a buffer in place of the constant that the RTL ties there,
# which goes with the tie behind it when that drives nothing else.
release_scan_ties
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance inversion"
set chain 0
foreach order $chains {
    set last_net [link_chain $chain $order $chain_file]
    set out_net [port_net "scan_out\[$chain\]"]
    free_scan_out $out_net
    buffer_scan_out $chain $order $last_net $out_net $chain_file
    incr chain
}
close $chain_file
remove_scan_ties

build_scan_enable_tree [scan_enable_loads]
global_connect
