set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
read_lef $::env(PIPE_VIEWS)/sink_pipe.lef

read_verilog $build_dir/1_synth.v
link_design int_sink
read_sdc $flow_dir/int_sink.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        set t [expr {$x % $y}]
        set x $y
        set y $t
    }
    return [expr {$a / $x * $b}]
}

# Partition and macro places are kept on whole rows, and on whole sites that are also whole
# steps of the pins' M5 tracks, so every pin of a partition lands on a routing track of the top.
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set x_grid [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]
set y_grid [$site getHeight]

proc floor_to {value grid} {
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc ceil_to {value grid} {
    return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# partitions and macros, by master
set pipes [instances_of sink_pipe]
set fifo_macros [instances_of fakeregfile_128x64]
set table_macros [instances_of fakeram7_128x64]
if {[llength $pipes] != 4 || [llength $fifo_macros] != 4 || [llength $table_macros] != 1} {
    error "floorplan: expected 4 partitions, 4 FIFO macros and 1 table macro, found\
        [llength $pipes], [llength $fifo_macros] and [llength $table_macros]"
}
set pipe_master [[lindex $pipes 0] getMaster]
set pipe_width [ceil_to [$pipe_master getWidth] $x_grid]
set pipe_height [ceil_to [$pipe_master getHeight] $y_grid]

# Channels are whole grid steps, as wide as they can be while the gap between two partitions,
# rounding of the outline included, stays within 12 um.
set channel_limit [expr {12 * $dbu}]
set channel_x [floor_to [expr {$channel_limit - ($pipe_width - [$pipe_master getWidth])}] $x_grid]
set channel_y [floor_to [expr {$channel_limit - ($pipe_height - [$pipe_master getHeight])}] $y_grid]

# Hub: a column of logic at the west edge, then the FIFO macros as two mirrored pairs. The pins
# of the pairs face the logic column, the channel between the pairs and the channel to u_pipe2;
# the first two are 14 um wide, for the pin escapes and the macros' own registers and gates.
set fifo_master [[lindex $fifo_macros 0] getMaster]
set table_master [[lindex $table_macros 0] getMaster]
set pin_channel [ceil_to [expr {14 * $dbu}] $x_grid]
set fifo_width [$fifo_master getWidth]
set hub_width [ceil_to [expr {2 * $pin_channel + 4 * $fifo_width}] $x_grid]

# rows of the L: south channel, lower partitions, middle channel, upper partitions, north channel
set lower_y $channel_y
set middle_y [expr {$lower_y + $pipe_height}]
set upper_y [expr {$middle_y + $channel_y}]
set north_y [expr {$upper_y + $pipe_height}]
set die_height [expr {$north_y + $channel_y}]

# Lower row: hub, u_pipe2, u_pipe3. Upper row: a west channel, u_pipe0, u_pipe1; the west channel
# joins the north channel to the hub without a detour through the row.
set lower_x [list [expr {$hub_width + $channel_x}] [expr {$hub_width + 2 * $channel_x + $pipe_width}]]
set upper_x [list $channel_x [expr {$pipe_width + 2 * $channel_x}]]
set die_width [expr {$hub_width + 2 * $channel_x + 2 * $pipe_width}]

# The notch is everything east of the upper row and north of the middle channel.
set notch_x [expr {2 * $pipe_width + 2 * $channel_x}]
set notch_y $upper_y

# The core stops a row short of the notch: rails on the die's inner edge are dropped, which
# would leave the row below the notch without one.
proc l_shape {notch_x notch_y} {
    list 0 0 $::die_width 0 $::die_width $notch_y $notch_x $notch_y $notch_x $::die_height 0 $::die_height
}
set die_outline [lmap value [l_shape $notch_x $notch_y] {um $value}]
set core_outline [lmap value [l_shape $notch_x [expr {$notch_y - $y_grid}]] {um $value}]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Rows alone would still let wires and straps into the notch, whose box is part of the die's
# bounding box, so every metal layer is blocked there as well.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
    }
}

# partitions: u_pipe0 and u_pipe1 above, u_pipe2 and u_pipe3 below, all R0
foreach inst $pipes x [concat $upper_x $lower_x] y [list $upper_y $upper_y $lower_y $lower_y] {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation R0
}

# FIFO macros along the south of the hub, in pairs R0 and MY
set fifo_y $lower_y
set fifo_x [list $pin_channel [expr {$pin_channel + $fifo_width}] \
    [expr {2 * $pin_channel + 2 * $fifo_width}] [expr {2 * $pin_channel + 3 * $fifo_width}]]
foreach inst $fifo_macros x $fifo_x orient {R0 MY R0 MY} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $fifo_y]] -orientation $orient
}

# Threshold table at the north of the hub, pins facing the logic column. It stays one M4 track
# below the middle channel, since place_macro may move it up by that much to put its pins on tracks.
set table_inst [lindex $table_macros 0]
set table_top [expr {$middle_y - [[$tech findLayer M4] getPitch]}]
set table_y [floor_to [expr {$table_top - [$table_master getHeight]}] $y_grid]
place_macro -macro_name [$table_inst getName] -location [list [um $pin_channel] [um $table_y]] -orientation R0

# An M5 track right over a memory's pin column brings the router's vias onto the pins, and their
# M4 enclosure then comes too close to the ends of the memory's own supply bars. Each memory moves
# east by less than a track, so that its pins lie clear of the M5 tracks and are reached along M4.
# A pair that abuts moves as one, since a gap of a few nanometres between them breaks spacing.
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_first [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]

proc pin_column {inst} {
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend low [[$iterm getBBox] xMin]
            lappend high [[$iterm getBBox] xMax]
        }
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# distance from a pin column moved by shift to the nearest M5 track
proc track_clearance {column shift} {
    lassign $column low high
    set low [expr {$low + $shift - $::m5_first}]
    set high [expr {$high + $shift - $::m5_first}]
    set below [expr {$low % $::m5_pitch}]
    if {$high - $low + $below >= $::m5_pitch} {
        return 0
    }
    expr {min($below, $::m5_pitch - ($high - $low + $below))}
}

foreach group [list [lrange $fifo_macros 0 1] [lrange $fifo_macros 2 3] $table_macros] {
    set best_shift 0
    set best_clearance -1
    for {set shift 0} {$shift < $m5_pitch} {incr shift} {
        set clearance [tcl::mathfunc::min {*}[lmap inst $group {track_clearance [pin_column $inst] $shift}]]
        if {$clearance > $best_clearance} {
            set best_shift $shift
            set best_clearance $clearance
        }
    }
    foreach inst $group {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $best_shift}] $y
    }
}

foreach inst [concat $pipes $fifo_macros $table_macros] {
    $inst setPlacementStatus FIRM
}

# The top's own grid and wires stay off the partitions up to M6, whatever their abstract leaves open.
foreach inst $pipes {
    set box [$inst getBBox]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# rows cut around macros, taps
set endcap TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $endcap -endcap_master $endcap -halo_width_x 1 -halo_width_y 1

# The memories' signal pins stand close together on one M4 edge. A strip along that edge is kept
# free of cells, so that the router can reach every pin past the cells' own pins and vias. A tap
# that tapcell put there moves to the row's new end just outside the strip, so that the short rows
# of the pin channels keep theirs.
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}
set pin_strip [expr {int($memory_pin_strip * $dbu)}]
foreach inst [concat $fifo_macros $table_macros] {
    set box [$inst getBBox]
    set pin_xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pin_xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set strip [list [expr {[$box xMin] - $pin_strip}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_strip}] [$box yMax]]
    }
    odb::dbBlockage_create $block {*}$strip
    lassign $strip x0 y0 x1 y1
    foreach tap [$block getInsts] {
        set tap_box [$tap getBBox]
        set master [$tap getMaster]
        if {[$master getType] ne "CORE_WELLTAP" || [$tap_box xMax] <= $x0 || [$tap_box xMin] >= $x1 ||
            [$tap_box yMax] <= $y0 || [$tap_box yMin] >= $y1} {
            continue
        }
        set y [$tap_box yMin]
        set orient [$tap getOrient]
        set name [$tap getName]
        set status [$tap getPlacementStatus]
        odb::dbInst_destroy $tap
        if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {$x0 - [$master getWidth]}]
        } else {
            set x $x1
        }
        set row [row_at $x $y]
        if {$row eq "NULL"} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        if {$x < $x0} {
            set x [expr {$origin + int(floor(double($x - $origin) / $site_width)) * $site_width}]
        } else {
            set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
        }
        set moved [odb::dbInst_create $block $master ${name}_moved]
        $moved setOrient $orient
        $moved setLocation $x $y
        $moved setPlacementStatus $status
    }
}

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/bumps.tcl

# sizes for the run record
set summary [open $build_dir/floorplan_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [um $die_width] [um $die_height]]
puts $summary [format "notch_um %.3f x %.3f" [um [expr {$die_width - $notch_x}]] [um [expr {$die_height - $notch_y}]]]
puts $summary [format "partition_um %.3f x %.3f" [um [$pipe_master getWidth]] [um [$pipe_master getHeight]]]
puts $summary [format "channel_um %.3f across, %.3f along" [um $channel_x] [um $channel_y]]
puts $summary [format "hub_um %.3f x %.3f" [um $hub_width] [um $upper_y]]
foreach inst [concat $pipes $fifo_macros $table_macros] {
    set box [$inst getBBox]
    puts $summary [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $summary

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
