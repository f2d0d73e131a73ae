set flow_dir [file dirname [info script]]
set top_flow [file join $flow_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $top_flow/settings.tcl
set timing_corners $repair_corners
source $top_flow/platform.tcl

read_db $build_dir/4_cts.odb
keep_clamps
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $top_flow/int_sink.sdc

global_route -verbose -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree was balanced on placement estimates, which price the trunk and the tree's wires
# differently from their global routes, so the partitions are balanced with the top's flops again.
source $flow_dir/clock_procs.tcl
balance_pipe_clock global_routing
set centred [centre_boundary_clock_gates_on_bound global_routing $clock_gate_delay_buffer]
set launch_centred [centre_launch_clock_gates_on_bound global_routing $clock_gate_delay_buffer]
set report [open $build_dir/grt_clock.txt w]
report_pipe_clock $report
if {[info commands report_pipe_clock_shift] ne ""} {
    report_pipe_clock_shift $report
}
report_boundary_clock_gates $report
report_launch_clock_gates $report
report_gates_on_bound $report
puts $report "delay buffers ahead of clock gates with an enable from a partition $centred"
puts $report "delay buffers ahead of clock gates that launch into a partition $launch_centred"
close $report

# Repair on the global routes, then the touched nets routed again. Hold is left to the repair on
# extracted wires: the global routes put the clock of some header registers up to 100 ps late at
# the fast corner, and hold buffers against that cost those paths 20 ps of setup once extracted.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $build_dir/grt_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/grt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/grt_electrical.txt
set summary [open $build_dir/grt_summary.txt w]
foreach corner $timing_corners {
    puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $summary

release_clamps
write_db $build_dir/5_1_grt.odb
