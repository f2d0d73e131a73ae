set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. int_sink]
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings.tcl
source $flow_dir/platform.tcl
source $eco_dir/../common/eco_spares.tcl
read_lef $::env(PIPE_VIEWS)/sink_pipe.lef

read_def $::env(RELEASE_DIR)/6_final.def

# the spares and pins of the map; the changed nets lose their wires
set changed [apply_spare_map [read_spare_map $eco_dir/spare_map.txt]]
set block [ord::get_db_block]
set file [open $build_dir/eco_nets.txt w]
foreach name $changed {
    set net [$block findNet $name]
    puts "eco: net $name, [llength [$net getITerms]] pins, wire on [wire_layers $net]"
    puts $file $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $file
set file [open $build_dir/eco_removed_nets.txt w]
foreach name $::eco_removed_nets {
    puts $file $name
}
close $file
puts "eco: [llength $changed] nets to route"

write_def $build_dir/1_eco_netlist.def
