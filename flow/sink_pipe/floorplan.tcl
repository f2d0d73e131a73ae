set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl

read_verilog $build_dir/1_synth.v
link_design sink_pipe
read_sdc $flow_dir/sink_pipe.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# area of the netlist as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName]]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Taps stand staggered, one per twice the tap distance in each row, and two end caps close each
# row, so they take a share of the core that depends on its width alone.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]

# The outline holds the scan netlist, grown by 15% for the clock tree and timing repair, the taps
# and the memories at the target utilization, with the plan's aspect ratio.
set planned_area [expr {$cell_area * $growth + $macro_area}]
set core_area [expr {$planned_area / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set tap_share [expr {$tap_width * (0.5 / $tap_distance + 2.0 / $core_width)}]
set core_area [expr {$planned_area / ($utilization - $tap_share)}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
puts [format "floorplan: cells %.1f um2 (scan), memories %.1f um2, core %d rows of %d sites" \
    $cell_area $macro_area $rows $sites]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $clock_layer_bottom-$routing_layer_top

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Flow state reads all four ways of a set at once and the data move north to south, so the four
# banks stand in a row on the south edge. The banks of each pair face each other across a channel
# that holds their pins (west edge, M4) and the read registers: 278 wires leave a pair, which take
# some 12 um of M3 and M5 at half use, and rows beside a bank need 14 um to get taps. The pairs
# sit flush with the west and east edges, which leaves no short rows. Only R0 and MY are used so
# that every bank keeps its address, enable and clock pins at its north end, next to the logic.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
    error "floorplan: expected four flow-state banks, found [llength $macros]"
}
set bank_master [[lindex $macros 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $macro_channel}]
set bank_places [list \
    [list $core_llx MY] \
    [list [expr {$core_llx + $bank_width + $macro_channel}] R0] \
    [list [expr {$core_urx - $pair_width}] MY] \
    [list [expr {$core_urx - $bank_width}] R0]]
# The banks' pins are small squares on M4, which the router enters only on its tracks, so the
# row of banks moves up from the core's edge to the first place that puts them on the M4 grid.
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        break
    }
}
set core_bottom [$core yMin]
set lift [expr {(($track_origin - $core_bottom - $pin_y) % $track_step + $track_step) % $track_step}]
set bank_y [expr {($core_bottom + $lift) / double($dbu)}]

foreach inst $macros place $bank_places {
    lassign $place x orientation
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $bank_y $orientation]
}

# pins by edge and order from the pin file
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set pin_file [open $flow_dir/pins.cfg]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set ports [lassign $line edge from to]
    set names {}
    foreach port $ports {
        set bits [get_ports -quiet $port]
        if {![llength $bits]} {
            set bits [get_ports -quiet "$port\[*\]"]
        }
        if {![llength $bits]} {
            error "pins.cfg: no port $port"
        }
        set bits [lmap bit $bits {get_full_name $bit}]
        if {[llength $bits] > 1} {
            set bits [lsort -command {apply {{a b} {
                regexp {\[(\d+)\]$} $a -> i
                regexp {\[(\d+)\]$} $b -> j
                expr {$i - $j}
            }}} $bits]
        }
        lappend names {*}$bits
    }
    set region [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
    set_io_pin_constraint -region $region -pin_names $names -group -order
}
close $pin_file
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# taps, with rows cut around the banks
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
