set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/../common/final.tcl

read_db $build_dir/5_3_eco.odb
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

write_final_layout $build_dir
set antenna_violations [check_final_layout $build_dir]
report_final_timing $build_dir $flow_dir/sink_pipe.sdc $timing_corners

# utilization as sign-off counts it: cells, taps and banks over the core, fill and decaps aside
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set counts [final_cell_counts]

write_final_summary $build_dir $timing_corners [list \
    utilization_pct [format %.1f [expr {100.0 * [dict get $counts used] / $core_area}]] \
    cells [dict get $counts cells] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    antenna_violations $antenna_violations]
