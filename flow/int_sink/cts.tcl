set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/clock_procs.tcl

read_db $build_dir/3_place.odb
read_sdc $flow_dir/int_sink.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The platform prices clock wires at 51 ohm/um, a mix of the thin layers. The tree is routed on
# M4 to M7, so it is built for the wire of M5.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/cts_clock.txt w]

# clock gates at their registers
set clones [clone_clock_gates ICGx1_ASAP7_75t_* $clock_gate_fanout $clock_gate_boundary_fanout]
puts $report "clock gate copies $clones"
puts $report "clock gates sized for an enable from a partition [size_boundary_clock_gates $clock_gate_boundary_master]"

# The pipe clock is built by hand below, so the partitions' clock pins and the pipe clock gate
# leave the tree builder, which would otherwise clock the top's registers by the partitions'
# insertion delay after a balanced branch of its own to the pins.
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sink_pipe"} {
        lappend pipes $inst
    }
}
set pipe_pins [lmap inst $pipes {$inst findITerm clk}]
set pipe_net [[lindex $pipe_pins 0] getNet]
set pipe_gate [[$pipe_net getFirstOutput] getInst]
set core_net [[$pipe_gate findITerm CLK] getNet]
foreach iterm $pipe_pins {
    $iterm disconnect
}
[$pipe_gate findITerm CLK] disconnect

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
lassign [flatten_launch_clock_gates $clock_gate_boundary_master] gates removed
puts $report "clock gates launching into a partition sized $gates, buffers taken out below them $removed"
set_propagated_clock [all_clocks]
set tree_roots [lmap iterm [$core_net getITerms] {$iterm getInst}]

# Trunk of the pipe clock. The core clock enters on the south edge midway between the northern
# partitions' clock pins, and the pipe clock gate stands at the pin. The southern partitions'
# clock pins face the south channel, where their branches run. The branches to the northern
# partitions cross the southern partition beside the pin on M7 in one span and then follow the
# middle channel. Each branch has a repeater at its start, at each corner and at most every
# clock_trunk_step along a channel.
set upper_y [tcl::mathfunc::max {*}[lmap inst $pipes {[$inst getBBox] yMin}]]
set lower_pipes {}
foreach inst $pipes {
    if {[[$inst getBBox] yMin] != $upper_y} {
        lappend lower_pipes $inst
    }
}
set south_y [expr {[[[lindex $lower_pipes 0] getBBox] yMin] / 2}]
set middle_y [expr {([[[lindex $lower_pipes 0] getBBox] yMax] + $upper_y) / 2}]
lassign [box_centre [[$block findBTerm core_clk] getBBox]] port_x port_y

[$pipe_gate findITerm CLK] connect $core_net
place_at $pipe_gate $port_x $south_y
$pipe_gate setDoNotTouch 1

set branch_starts {}
foreach inst $pipes iterm $pipe_pins {
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    if {$inst in $lower_pipes} {
        set points [list [list $port_x $south_y] [list $pin_x $south_y]]
    } else {
        set points [list [list $port_x $south_y] [list $port_x $middle_y] [list $pin_x $middle_y]]
    }
    set name [$inst getName]
    set branch_net [trunk_route ${name}_clock $clock_trunk_buffer $points $clock_trunk_step $pipe_net]
    $iterm connect $branch_net
    dict set branch_starts $name ${name}_clock_0
}

set_dont_touch_pipe_clock
balance_pipe_clock placement
detailed_placement
check_placement

estimate_parasitics -placement
report_pipe_clock $report
close $report
report_clock_skew -digits 1 > $build_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts_hold.txt

write_db $build_dir/4_1_cts.odb
