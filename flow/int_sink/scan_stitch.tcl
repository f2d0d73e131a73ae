source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
        lassign [center_of [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]] port_x port_y
        dict set chains $chain [nearest_path $group $port_x $port_y]
        incr part
    }
}

# Stitching. SI leaves its tie for the QN net of the flop before it, or the chain's scan_in, and
# the last QN drives scan_out through a buffer in place of the constant that the RTL ties there.
release_scan_ties
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position element inversion"

# Chains 0 to 7 pass the partitions: scan_in[2k+j] enters chain j of u_pipek, whose scan_out[j]
# leaves through its clamp gate to scan_out[2k+j]. The flops inside are in the partition's own
# list, which also gives the chain's inversion.
set pipe_inversion [dict create]
set pipe_chain_file [file join [file dirname $::env(PIPE_VIEWS)] scan_chains.txt]
set pipe_chains [open $pipe_chain_file]
foreach line [split [read $pipe_chains] \n] {
    if {[regexp {^(\d+) scan_out \S+ (\d)$} $line -> pipe_chain inversion]} {
        dict set pipe_inversion $pipe_chain $inversion
    }
}
close $pipe_chains
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set inst [$block findInst u_pipe$pipe]
    for {set pipe_chain 0} {$pipe_chain < 2} {incr pipe_chain} {
        set chain [expr {2 * $pipe + $pipe_chain}]
        if {![dict exists $pipe_inversion $pipe_chain]} {
            error "scan: $pipe_chain_file gives no inversion for chain $pipe_chain"
        }
        set inversion [dict get $pipe_inversion $pipe_chain]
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
    puts $chain_file "$chain scan_in scan_in\[$chain\] 0"
    set last_net [link_chain $chain $order $chain_file]
    set out_net [port_net "scan_out\[$chain\]"]
    free_scan_out $out_net
    buffer_scan_out $chain $order $last_net $out_net $chain_file
}
close $chain_file
remove_scan_ties

# The partitions' scan_en pins join the tree with the test pins of the top's own cells.
build_scan_enable_tree [scan_enable_loads]
global_connect
