set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
source $flow_dir/settings.tcl
set timing_corners [list $corner]
source $flow_dir/platform.tcl
set view_dir $build_dir/views

read_db $build_dir/6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/sink_pipe_$corner.spef
read_spef $view_dir/sink_pipe_$corner.spef
set ::clock_tree_built 1
set ::partition_view 1
read_sdc $flow_dir/sink_pipe.sdc

write_timing_model -library_name sink_pipe_$corner $view_dir/sink_pipe_$corner.lib

# Mean clock arrival at the registers from the clock pin, which the top balances its own flops
# against. The timing view gives only the earliest and latest register.
set_propagated_clock [all_clocks]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
}
set insertion [open $view_dir/sink_pipe_$corner.insertion w]
puts $insertion [format "mean_insertion_ps %.1f registers %d" [expr {$sum / $count}] $count]
close $insertion

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/sink_pipe.lef
    write_verilog -remove_cells [physical_cells] $view_dir/sink_pipe.v
    write_sdc $view_dir/sink_pipe.sdc
}
