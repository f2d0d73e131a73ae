set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl
source $flow_dir/../common/final.tcl
source $eco_dir/../common/eco_spares.tcl

# release 2.2's routed database with the map applied again and the changed nets' new wiring
read_db $::env(RELEASE_DIR)/6_final.odb
set changed [apply_spare_map [read_spare_map $eco_dir/spare_map.txt]]
puts "eco: [import_def_wires $build_dir/5_eco_scratch.def $changed] nets take their new wiring"
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

write_final_layout $build_dir
set antenna_violations [check_final_layout $build_dir]
report_final_timing $build_dir $flow_dir/int_sink.sdc $timing_corners

# paths through the used spare
foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -through [get_pins spare_egress_0_mux1/Y] -group_path_count 4 \
        -digits 1 > $build_dir/eco_spare_paths_$corner.txt
    report_checks -corner $corner -path_delay min -through [get_pins spare_egress_0_mux1/Y] -group_path_count 4 \
        -digits 1 > $build_dir/eco_spare_hold_$corner.txt
}

# Utilization as sign-off counts it, cells, taps, memories and partitions over the L-shaped die,
# whose core lacks only a row at the notch; fill and decaps aside.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area 0.0
set corners [[$block getDieAreaPolygon] getPoints]
foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    set die_area [expr {$die_area + ($x0 * double($y1) - $x1 * double($y0)) / 2}]
}
set die_area [expr {abs($die_area) / double($dbu * $dbu)}]
set counts [final_cell_counts]

write_final_summary $build_dir $timing_corners [list \
    utilization_pct [format %.1f [expr {100.0 * [dict get $counts used] / $die_area}]] \
    cells [dict get $counts cells] \
    delay_cells [dict get $counts delay_cells] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    antenna_violations $antenna_violations \
    clamp_distance_um [format %.1f [clamp_distance]]]
