set flow_dir [file dirname [info script]]
set view_dir $::env(BUILD_DIR)
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
source $flow_dir/settings.tcl
set timing_corners [list $corner]
source $flow_dir/platform.tcl

read_db $layout_dir/6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/int_sink_$corner.spef
read_spef $view_dir/int_sink_$corner.spef

# The views are timed without the input driver, which write_timing_model would count into every
# arc and the chip then again. int_sink_common.sdc sets it in every mode, so the session reads
# copies of the constraints with that line left out, and stops unless exactly one was found.
set constraint_dir $view_dir/constraints_$corner
file mkdir $constraint_dir
set drivers_removed 0
foreach source [glob $flow_dir/int_sink*.sdc] {
    set file [open $source]
    set text [read $file]
    close $file
    incr drivers_removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    set file [open $constraint_dir/[file tail $source] w]
    puts -nonewline $file $text
    close $file
}
if {$drivers_removed != 1} {
    error "views: $drivers_removed set_driving_cell lines in $flow_dir/int_sink*.sdc, where one is expected"
}
set ::clock_tree_built 1
read_sdc $constraint_dir/int_sink.sdc

write_timing_model -library_name int_sink_$corner $view_dir/int_sink_$corner.lib

# clock latency of the view, and the mean register arrival that the port budgets count from
set clock_report $view_dir/int_sink_${corner}_clocks.txt
set report [open $clock_report w]
foreach clock {core_clk mgmt_clk} {
    puts $report [format "%s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -digits 1 >> $clock_report

if {$corner eq "slow"} {
    write_verilog -remove_cells [physical_cells] -include_pwr_gnd $view_dir/int_sink_pg.v
    write_sdc $view_dir/int_sink_view.sdc

    # abstract
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set outline [[$block getDieAreaPolygon] getPoints]
    set notch_x {}
    set notch_y {}
    foreach point $outline {
        lassign $point x y
        if {$x > [$die xMin] && $x < $width && $y > [$die yMin] && $y < $height} {
            lassign $point notch_x notch_y
        }
    }
    if {[llength $outline] != 6 || $notch_x eq "" || [list $width $height] in $outline} {
        error "views: the die outline $outline is not an L notched at the northeast corner"
    }

    # Supply pins on the M9 straps, where the bumps land, since the grid's own pins are only stubs
    # at the die edge. The chip draws its bump pads on Pad, so no supply shape may reach that layer.
    set bump_layer [[ord::get_db_tech] findLayer M9]
    set chip_layers {Pad}
    foreach name {VDD VDD_SW VSS} {
        set net [$block findNet $name]
        set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$wire getTechLayer]
                }
                if {[$layer getName] in $chip_layers} {
                    error "views: $name has a [$layer getName] shape, which the abstract leaves to the chip"
                }
                if {![$wire isVia] && $layer eq $bump_layer} {
                    odb::dbBox_create $pin $bump_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                }
            }
        }
        $pin setPlacementStatus FIRM
    }

    set abstract $view_dir/int_sink.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # The bloated blockage of each layer is the die's bounding box, and the kit's technology has no
    # OVERLAP layer to give the outline. Each one becomes the two rectangles of the L, so the notch
    # holds no blockage on any layer, and the writer's blockage on Pad, where the block draws
    # nothing, is left out.
    proc microns {value} {
        format %.3f [expr {$value / double($::dbu)}]
    }
    set file [open $abstract]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND int_sink" $text [expr {max($start, 0)}]]
    if {$start < 0 || $end < 0} {
        error "views: $abstract has no blockages"
    }
    set written [string range $text $start $end]
    set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;$} $written]
    set rectangles [regexp -all -line {^\s*RECT\s.*;$} $written]
    if {$rectangles == 0 || $rectangles != [llength $layers] / 2} {
        error "views: $abstract has $rectangles blockage rectangles on [expr {[llength $layers] / 2}] layers, where one a layer is expected"
    }
    set blockages "\n  OBS"
    foreach {line layer} $layers {
        if {$layer ni $chip_layers} {
            append blockages "\n    LAYER $layer ;"
            append blockages "\n     RECT  0 0 [microns $width] [microns $notch_y] ;"
            append blockages "\n     RECT  0 [microns $notch_y] [microns $notch_x] [microns $height] ;"
        }
    }
    set file [open $abstract w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$blockages[string range $text $end end]"
    close $file
}
