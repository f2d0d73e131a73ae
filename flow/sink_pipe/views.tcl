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

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/sink_pipe.lef
    write_verilog -remove_cells [physical_cells] $view_dir/sink_pipe.v
    write_sdc $view_dir/sink_pipe.sdc
}
