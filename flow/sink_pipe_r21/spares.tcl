# Release 2.1 of the partition: the spare islands of flow/sink_pipe_r21/spares.cfg go into the
# placed partition (section Spare cells of the plan), after the scan chains are stitched and
# before the clock tree, so that the tree and every repair see them.
set flow_dir [file join [file dirname [info script]] .. sink_pipe]
set r21_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/../common/spares.tcl

read_db $build_dir/3_1_place.odb
set count [insert_spares $flow_dir/../common/spare_kinds.cfg $r21_dir/spares.cfg $build_dir/spares.txt]
puts "spares: $count cells in islands"

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
