set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl

read_db $build_dir/2_2_scan.odb
read_sdc $flow_dir/int_sink.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

# The report path and the threshold store are placed in the hub beside their memories, as drawn in
# the plan. Left free, the placer packs the merge into the south channel between the partitions'
# report pins, which then has no room for the hold buffers of the ports.
set block [ord::get_db_block]
set clamps [keep_clamps]

set hub [odb::dbRegion_create $block hub]
$hub setRegionType INCLUSIVE
odb::dbBox_create $hub 0 0 [[[$block findInst u_pipe2] getBBox] xMin] [[[$block findInst u_pipe0] getBBox] yMin]
set hub_group [odb::dbGroup_create $hub hub]
foreach inst [$block getInsts] {
    foreach pattern $hub_units {
        if {[string match $pattern [$inst getName]]} {
            $hub_group addInst $inst
        }
    }
}
# Synthesis leaves the logic of some units unnamed at the top. A gate joins the hub when most of
# the cells on its nets are in it already, a few rounds over, so that it does not stand far away
# from the registers that it serves.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}
for {set round 0} {$round < 4} {incr round} {
    set members [dict create]
    foreach inst [$hub_group getInsts] {
        dict set members $inst 1
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set others [neighbours $inst]
        set inside 0
        foreach other $others {
            if {[dict exists $members $other]} {
                incr inside
            }
        }
        if {[llength $others] > 0 && 2 * $inside > [llength $others]} {
            $hub_group addInst $inst
            incr joined
        }
    }
    if {$joined == 0} {
        break
    }
}
puts "place: [llength [$hub_group getInsts]] cells held in the hub"

# A first placement gives the flops their places for the chains and the scan enable tree. The
# timing-driven placement then goes on from there, with a moderate density that keeps each unit
# close to the pins it serves. It has to be incremental, since a full one would take out the
# tree's buffers. The placer's own buffering on its rough early places is left out, since it cost
# some 3,800 more cells than repair on the final places, for 21 ps more slack.
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density

# Each clamp gate goes beside its pin, just outside the partition's halo, before legalizing,
# which then packs the gates of a pin group into the nearest free rows of the channel.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {int($clamp_gap * $dbu)}]
set clamp_groups [dict create]
foreach clamp $clamps {
    set pin [clamp_pin $clamp]
    set pin_box [$pin getBBox]
    set outline [[$pin getInst] getBBox]
    set master [$clamp getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    if {[$pin_box yMin] <= [$outline yMin]} {
        set edge south
        set y [expr {[$outline yMin] - $gap - [$master getHeight]}]
    } elseif {[$pin_box yMax] >= [$outline yMax]} {
        set edge north
        set y [expr {[$outline yMax] + $gap}]
    } else {
        error "place: [[$pin getInst] getName]/[[$pin getMTerm] getName] is on neither the north nor the south edge"
    }
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED
    dict lappend clamp_groups [[$pin getInst] getName]_$edge $clamp
}

# The clamp control now reaches every channel beside a partition. The gates of a pin group share
# a buffer in their midst, released for that call alone, so that repair sees one trunk with a
# load for each group and not a net of 576 pins over the die.
dict for {group members} $clamp_groups {
    set xs [lmap clamp $members {lindex [$clamp getLocation] 0}]
    set ys [lmap clamp $members {lindex [$clamp getLocation] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {[lindex $ys 0] / double($dbu)}]
    set loads [lmap clamp $members {get_pins [$clamp getName]/B}]
    foreach clamp $members {
        $clamp setDoNotTouch 0
    }
    insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $clamp_control_buffer \
        -location [list $x $y] -buffer_name clamp_control_$group -net_name clamp_control_$group
    set buffer [[[[lindex $members 0] findITerm B] getNet] getFirstOutput]
    [$buffer getInst] setDoNotTouch 1
    foreach clamp $members {
        $clamp setDoNotTouch 1
    }
}

# The hub's fence served the placer alone. Repair gives its new buffers the group of their driver,
# and legalizing would then pull a buffer meant for a far partition pin back into the hub.
odb::dbGroup_destroy $hub_group
odb::dbRegion_destroy $hub

# port buffers, then slew, load and fan-out
estimate_parasitics -placement
buffer_ports

# buffer_ports and repair pass over the scan outputs, which the kept clamp gates drive, so each
# of those gets its buffer here, with the gate released for that call alone.
foreach clamp $clamps {
    set net [[$clamp findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        set name [regsub -all {\W} [$bterm getName] _]
        $clamp setDoNotTouch 0
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $scan_out_buffer \
            -buffer_name port_buffer_$name -net_name port_net_$name
        $clamp setDoNotTouch 1
    }
}

# The scan enable tree is released, so that repair can buffer its nets, the upper ones of which
# span the die.
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
        [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
}
repair_design_with_scan_enable

# setup repair at the slow corner, ideal clocks
repair_timing -setup
detailed_placement
check_placement

# slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 \
    > $build_dir/place_paths.txt
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $build_dir/place_endpoints.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt

# Cell count and flavour share, without taps, partitions and memories. Utilization counts cells,
# taps and macros over the L-shaped die, whose core lacks only a row at the notch, once with
# the partitions and once over the top's own area.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set memory_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "sink_pipe"} {
        set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area 0.0
set corners [[$block getDieAreaPolygon] getPoints]
foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    set core_area [expr {$core_area + ($x0 * double($y1) - $x1 * double($y0)) / 2}]
}
set core_area [expr {abs($core_area) / double($dbu * $dbu)}]
set summary [open $build_dir/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" \
    [expr {100.0 * ($cell_area + $tap_area + $memory_area + $partition_area) / $core_area}]]
puts $summary [format "top_utilization_pct %.1f" \
    [expr {100.0 * ($cell_area + $tap_area + $memory_area) / ($core_area - $partition_area)}]]
puts $summary [format "clamp_distance_um %.1f" [clamp_distance]]
close $summary

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Stop on an unconstrained endpoint, an input without a delay or a supply in pieces; reports and
# layout stay for a look. The reset ports have a bound on their paths in place of a delay.
with_output_to_variable setup_findings {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
        -generated_clocks
}
with_output_to_variable input_findings {check_setup -verbose -no_input_delay}
foreach line [split $input_findings \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni {core_rst_n mgmt_rst_n}} {
        append setup_findings "input without a delay: $port\n"
    }
}
if {[string trim $setup_findings] ne ""} {
    puts $setup_findings
    error "place: constraints leave endpoints or inputs untimed"
}
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}
