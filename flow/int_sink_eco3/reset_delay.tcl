set flow_dir [file join [file dirname [info script]] .. int_sink]
set build_dir $::env(BUILD_DIR)
set corner $::env(DELAY_CORNER)
set timing_corners [list $corner]
source $flow_dir/platform.tcl
read_lef $::env(PIPE_VIEWS)/sink_pipe.lef

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc

# The fall of mgmt_rst_n reaches rpt_tvalid through the clear pins of the reset synchronizer,
# which timing does not trace by default.
set sta_preset_clear_arcs_enabled 1
set from [get_ports mgmt_rst_n]
set to [get_ports rpt_tvalid]
report_checks -from $from -to $to -unconstrained -path_delay max -digits 1 > $build_dir/reset_delay_$corner.txt
report_checks -from $from -to $to -unconstrained -path_delay min -digits 1 >> $build_dir/reset_delay_$corner.txt
