set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl
source $flow_dir/../common/scan.tcl

read_db $build_dir/2_1_floorplan.odb

# every flop with a scan twin, but for the synchronizers, which stay off the chains
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
        lappend flops [list [$inst getName] $inst $twin]
    }
}
set swapped [swap_scan_flops [lsort -index 0 $flops]]
set gates [connect_clock_gates_to_scan_enable]
puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en, chains not stitched"

global_connect

write_db $build_dir/2_2_scan.odb
write_def $build_dir/2_2_scan.def
