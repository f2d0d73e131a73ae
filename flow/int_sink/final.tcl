set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
set timing_corners $repair_corners
source $flow_dir/platform.tcl

read_db $build_dir/5_3_eco.odb
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_cells] $build_dir/6_final.v

check_placement
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/final_antenna.txt]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc

foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $build_dir/final_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/final_hold_$corner.txt
    report_checks -corner $corner -path_delay max -group_path_count 5000 -format end -digits 1 \
        > $build_dir/final_endpoints_$corner.txt
}
report_clock_skew -digits 1 > $build_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt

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
set used 0.0
set cells 0
set slvt 0
set hold_cells_used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match TAPCELL* $name] || [$master isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match HB* $name]} {
        incr hold_cells_used
    }
}

set summary [open $build_dir/final_summary.txt w]
foreach corner $timing_corners {
    puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $die_area}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "delay_cells %d" $hold_cells_used]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary "antenna_violations $antenna_violations"
puts $summary [format "clamp_distance_um %.1f" [clamp_distance]]
close $summary
