set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

read_db $build_dir/3_place.odb
read_sdc $flow_dir/int_sink.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The platform prices clock wires at 51 ohm/um, a mix of the thin layers. The tree is routed on
# M4 to M7, so it is built for the wire of M5.
set_wire_rc -clock -layer $clock_wire_layer

# The partitions' clock pins are sinks with the insertion delay of their own trees, which their
# timing views give, so the pipe clock reaches them that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# partition clock pins, a buffer each behind the tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sink_pipe"} {
        continue
    }
    set name [$inst getName]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $pipe_clock_delay_cell -location [list $x $y] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock
    set delay [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    $delay setDoNotTouch 1
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.txt

write_db $build_dir/4_1_cts.odb
