set flow_dir [file dirname [info script]]
set top_flow [file join $flow_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $top_flow/settings.tcl
set timing_corners $repair_corners
source $top_flow/platform.tcl

read_db $build_dir/5_2_eco.odb
keep_clamps
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The clock gates and hold once more, on the routed wires as sign-off extracts them. The last stage
# judged the gates' leaf nets and the delay cells' own wires by estimates, and the routing moves
# hold by a few ps.
source $flow_dir/clock_procs.tcl
extract_as_signoff $build_dir 5_2_eco
set ::clock_tree_built 1
read_sdc $top_flow/int_sink.sdc

set report [open $build_dir/eco_hold_clock.txt w]
puts $report "on the routed wires"
report_gates_on_bound $report
puts $report [format "hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

remove_fillers
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed [$inst getName]
    }
}
global_route -start_incremental

puts $report "gates made stronger for their clock slew: [llength [strengthen_gates_for_slew $clock_gate_slew_limit $clock_gate_masters]]"
set centred [centre_boundary_clock_gates_on_bound none $clock_gate_delay_buffer]
set launch_centred [centre_launch_clock_gates_on_bound none $clock_gate_delay_buffer]
puts $report "after the gates (report $centred, launching $launch_centred)"
report_gates_on_bound $report
close $report

repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $routed_hold_margin
detailed_placement
# A delay buffer that the centring took out is no longer there.
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
fill_and_route $build_dir

release_clamps
write_db $build_dir/5_3_eco.odb
