set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl

read_db $build_dir/2_2_scan.odb
read_sdc $flow_dir/sink_pipe.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# A first placement gives the flops their places for the chains and the scan enable tree, and the
# timing-driven placement goes on from there. It has to be incremental, since a full one would take
# out the tree's buffers.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# port buffers, then slew, load and fan-out, scan_en's tree among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 \
    > $build_dir/place_paths.txt
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $build_dir/place_endpoints.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt

# share of SLVT cells, taps and banks aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}

set summary [open $build_dir/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# abstract for the top's floorplan until the routed partition replaces it
write_abstract_lef -bloat_occupied_layers $build_dir/sink_pipe.lef

# Stop the flow on an unconstrained endpoint or a supply in pieces. Reports and DEF stay for a look.
with_output_to_variable setup_findings {check_setup -verbose}
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "place: constraints leave endpoints or inputs untimed"
}
check_power_grid -net VDD
check_power_grid -net VSS
