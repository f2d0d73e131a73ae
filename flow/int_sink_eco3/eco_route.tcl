set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
source $flow_dir/platform.tcl
source $eco_dir/../common/eco_spares.tcl
read_lef $::env(PIPE_VIEWS)/sink_pipe.lef

# a scratch database in which every other wire is held as fixed metal, as for the partition
read_def $build_dir/1_eco_netlist.def
set file [open $build_dir/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
puts "eco: [hold_other_nets $changed] nets held"

# the new net on M2 to M4; the memories' pins stand on M4, which the global router must reach
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $build_dir/eco_drc.rpt -verbose 1

set block [ord::get_db_block]
foreach name $changed {
    puts "eco: net $name routed on [wire_layers [$block findNet $name]]"
}
write_def $build_dir/5_eco_scratch.def
