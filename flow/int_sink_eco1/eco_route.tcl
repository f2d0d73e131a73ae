set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl

read_db $build_dir/1_eco_netlist.odb
keep_clamps
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc

# The nets that the patch changed lose their wires and are routed again, on new global routes.
# Every other wire stays.
set block [ord::get_db_block]
global_route -start_incremental
set file [open $build_dir/eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [llength $names] nets routed again"

# the gaps that the removed cells left
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
for {set pass 0} {$pass < 4 && [drc_count $build_dir/eco_drc.rpt] > 0} {incr pass} {
    if {$pass >= 2} {
        global_route -start_incremental
        foreach net [drc_nets $build_dir/eco_drc.rpt] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
}

# Timing on the extracted wires of every corner. A miss is repaired with the release's margins of
# nothing more than the miss, the new cells legalised with every other cell locked, and routed
# again; with none, nothing changes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
read_sdc $flow_dir/int_sink.sdc
set misses 0
foreach corner $timing_corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr misses
    }
}
if {$misses > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_timing -setup
    unset_dont_use $hold_cells
    repair_timing -hold
    set_dont_use $hold_cells
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $build_dir/eco_antenna.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/eco_antenna.txt
}

release_clamps
write_db $build_dir/5_eco.odb
