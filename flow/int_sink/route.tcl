set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl

read_db $build_dir/5_1_grt.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc

global_route -congestion_report_file $build_dir/route_congestion.rpt

# The kit's LEF states no antenna rules and has no diode, so any repair is by metal bridges.
set antenna_violations [check_antennas -report_file $build_dir/route_antenna_global.txt]
puts "route: $antenna_violations antenna violations on the global routes"
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# Decaps and fillers go in before detailed routing, which then keeps its wires clear of their metal.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# The router can stop a few violations short, with nets pressed onto one M7 track over the upper
# partitions or at the scan enable's leaves. A second call takes the routes up as they stand. Where
# violations are still left, the nets in them lose their wires and are routed again on new guides.
for {set pass 0} {$pass < 4 && [drc_count $build_dir/route_drc.rpt] > 0} {incr pass} {
    if {$pass >= 2} {
        global_route -start_incremental
        foreach net [drc_nets $build_dir/route_drc.rpt] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/route_antenna.txt

write_db $build_dir/5_route.odb
