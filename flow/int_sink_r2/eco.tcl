set flow_dir [file dirname [info script]]
set top_flow [file join $flow_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $top_flow/settings.tcl
set timing_corners $repair_corners
source $top_flow/platform.tcl

read_db $build_dir/5_route.odb
keep_clamps
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The last repair runs on the extracted wires of the routed top. Parasitics come before the
# constraints, whose port budgets count from the clock arrival that they give.
source $flow_dir/clock_procs.tcl
extract_as_signoff $build_dir 5_route
set ::clock_tree_built 1
read_sdc $top_flow/int_sink.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells that stay are locked, so that only new and resized cells move.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend before [$inst getName]
    }
}

global_route -start_incremental

# Last balance of the pipe clock on the extracted wires, on which the trunk's branches differ by
# up to 20 ps and the partitions come up to 38 ps ahead of the top's flops after the balance on
# the global routes.
balance_pipe_clock none
set centred [centre_boundary_clock_gates_on_bound none $clock_gate_delay_buffer]
set launch_centred [centre_launch_clock_gates_on_bound none $clock_gate_delay_buffer]
# The gates' registers count in the top's mean, which the centring raises, so that a partition
# may get another buffer ahead of its branch. That moves the partition later by a whole buffer,
# and the gates are centred on it again, which only adds delay ahead of them.
balance_pipe_clock none
incr centred [centre_boundary_clock_gates_on_bound none $clock_gate_delay_buffer]
incr launch_centred [centre_launch_clock_gates_on_bound none $clock_gate_delay_buffer]
set report [open $build_dir/eco_clock.txt w]
report_pipe_clock $report
if {[info commands report_pipe_clock_shift] ne ""} {
    report_pipe_clock_shift $report
}
report_boundary_clock_gates $report
report_launch_clock_gates $report
report_gates_on_bound $report
puts $report "delay buffers added ahead of clock gates with an enable from a partition $centred"
puts $report "delay buffers added ahead of clock gates that launch into a partition $launch_centred"
close $report

puts "clock slew: [llength [strengthen_gates_for_slew $clock_gate_slew_limit $clock_gate_masters]] gates stronger"
repair_timing -setup -setup_margin $setup_margin
set setup_skewed [skew_launch_clock_gates_for_setup none $clock_gate_delay_buffer]
puts "clock: delay buffers ahead of launching gates for setup $setup_skewed"
# The one hold repair, after the last centring. The header inputs' minimum delay counts from the
# earlier of the top's mean clock arrival, which sign-off counts from, and the mean over both
# levels, which flat timing counts from, at either corner; no clock uncertainty is added.
repair_hold_with_delay_cells $hold_margin
# The delay cells can take setup slack from paths that share their nets, which a last setup
# repair gives back.
repair_timing -setup -setup_margin $setup_margin
puts "vt: [swap_slvt_by_slack $slvt_recovery_margin] SLVT cells back to LVT"
detailed_placement
# A delay buffer that the centring took out is no longer there.
foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

fill_and_route $build_dir

release_clamps
write_db $build_dir/5_2_eco.odb
