set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl

read_db $build_dir/4_1_cts.odb
keep_clamps
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# Port budgets count from the mean clock arrival at the registers, which the tree has now set,
# so the constraints are read behind the wire estimates.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc

repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the kit's delay cells, which the ban on fractional sizes would keep out.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $build_dir/cts_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/cts_hold_$corner.txt
}
report_clock_skew -digits 1 > $build_dir/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.txt
set summary [open $build_dir/cts_summary.txt w]
foreach corner $timing_corners {
    puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $summary

release_clamps
write_db $build_dir/4_cts.odb
