set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl
source $flow_dir/../common/scan.tcl

read_db $build_dir/2_floorplan.odb

# Every flop with a scan twin, but for those listed as excluded, which stay as they are and off
# the chains. A flop with no twin that is not listed stops the step, and so does a pattern that
# matches no flop.
set flops {}
set excluded {}
set pattern_hits [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_flop $master]} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set listed 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $plain_name]} {
            dict incr pattern_hits $pattern
            set listed 1
        }
    }
    if {$listed} {
        lappend excluded [list $plain_name [$master getName]]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        error "scan: $plain_name ([$master getName]) has no scan twin and is not listed as excluded"
    }
    lappend flops [list $name $inst $twin]
}
foreach pattern $scan_excluded {
    if {![dict exists $pattern_hits $pattern]} {
        error "scan: the excluded pattern $pattern matches no flop"
    }
}
set swapped [swap_scan_flops [lsort -index 0 $flops]]
set gates [connect_clock_gates_to_scan_enable]

set excluded_list [open $build_dir/scan_excluded.txt w]
puts $excluded_list "# flop master"
foreach entry [lsort -index 0 $excluded] {
    puts $excluded_list [join $entry " "]
}
close $excluded_list
puts "scan: $swapped flops swapped, [llength $excluded] kept off the chains, $gates clock gates moved to\
    scan_en, chains not stitched"

global_connect

write_db $build_dir/2_2_scan.odb
write_def $build_dir/2_2_scan.def
