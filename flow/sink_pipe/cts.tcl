set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

read_db $build_dir/3_place.odb
read_sdc $flow_dir/sink_pipe.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The platform prices clock wires at 51 ohm/um, a mix of the thin layers. The tree is routed on
# M4 to M6, so it is built for the wire of M5.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.txt

write_db $build_dir/4_1_cts.odb
