set flow_dir [file dirname [info script]]
set top_flow [file join $flow_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $top_flow/settings.tcl
set timing_corners $repair_corners
source $top_flow/platform.tcl

read_db $build_dir/4_1_cts.odb
keep_clamps
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# Port budgets count from the mean clock arrival at the registers, which the tree has now set,
# so the constraints are read behind the wire estimates.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $top_flow/int_sink.sdc

# The launching and the report gates are centred on the bound here, with both corners loaded,
# before any repair, so that the repairs see the clock that the layout keeps. The centring moves
# the top's mean, so the pipe clock is balanced again and the gates centred once more.
source $flow_dir/clock_procs.tcl
set centred [centre_boundary_clock_gates_on_bound placement $clock_gate_delay_buffer]
set launch_centred [centre_launch_clock_gates_on_bound placement $clock_gate_delay_buffer]
balance_pipe_clock placement
incr centred [centre_boundary_clock_gates_on_bound placement $clock_gate_delay_buffer]
incr launch_centred [centre_launch_clock_gates_on_bound placement $clock_gate_delay_buffer]
set report [open $build_dir/cts_gates.txt w]
report_pipe_clock $report
if {[info commands report_pipe_clock_shift] ne ""} {
    report_pipe_clock_shift $report
}
report_gates_on_bound $report
puts $report "delay buffers ahead of report gates $centred, ahead of launching gates $launch_centred"
close $report

repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
# Slack beyond power_recovery_margin goes back to power and area, by smaller sizes and slower
# threshold voltages. Hold is left to the one repair on the extracted wires: estimates here put
# the header registers' hold some 30 ps worse than the routed top has it.
repair_timing -recover_power 100 -setup_margin $power_recovery_margin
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
