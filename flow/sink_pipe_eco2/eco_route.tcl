set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. sink_pipe]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
source $flow_dir/platform.tcl
source $eco_dir/../common/eco_spares.tcl

# A scratch database: every wire but the changed nets' is held as fixed metal, so that the router
# lays the changed nets alone and moves nothing else. Only their wiring leaves this session.
read_def $build_dir/1_eco_netlist.def
set file [open $build_dir/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
puts "eco: [hold_other_nets $changed] nets held"

# the changed nets on M2 to M4, the layers that they were on
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $build_dir/eco_drc.rpt -verbose 1

set block [ord::get_db_block]
foreach name $changed {
    puts "eco: net $name routed on [wire_layers [$block findNet $name]]"
}
write_def $build_dir/5_eco_scratch.def
