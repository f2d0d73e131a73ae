# Where the top's delay cells sit and what the registers behind the header inputs face, at one
# corner: read the routed top with sign-off's parasitics of that corner and the constraints of the
# functional mode, then write ANALYSIS_OUT.
#
#   ANALYSIS_ODB, ANALYSIS_SPEF   routed database and its parasitics at the corner
#   ANALYSIS_CORNER               slow or fast
#   PIPE_VIEWS                    the partition's views, with its per-pin register arrivals
set flow_dir [file join [file dirname [info script]] .. int_sink]
set corner $::env(ANALYSIS_CORNER)
set timing_corners [list $corner]
source $flow_dir/settings.tcl
source $flow_dir/platform.tcl
read_db $::env(ANALYSIS_ODB)
read_spef $::env(ANALYSIS_SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/int_sink.sdc
set_propagated_clock [all_clocks]
set out [open $::env(ANALYSIS_OUT) w]
set late [expr {$corner eq "slow"}]

proc is_buffer {master} {
    regexp {^(BUF|HB|INV)} $master
}
proc master_of {pin} {
    get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}
proc is_register_pin {pin} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [master_of $pin]
}
# unit of an instance name: the first level of the hierarchy, with the stream index dropped
proc unit_of {name} {
    regsub {^g_stream\[\d+\]\.} $name {} name
    regsub {^g_clamp\[\d+\]\.} $name {} name
    lindex [split $name .] 0
}

# Hold cells: the kit's delay cells, and any other cell that the hold repair inserted (named hold*).
proc is_hold_cell {cell} {
    expr {[string match HB* [get_property $cell ref_name]] ||
          [regexp {^hold\d+$} [get_full_name $cell]]}
}

# --- hold cells by the class of the worst hold path through them
set classes {header_to_fanout fanout_to_partition partition_to_top report_config_threshold scan_shift other}
foreach class $classes {
    dict set counts $class 0
    dict set delays $class 0.0
}
set examples {}
set hb_cells {}
foreach cell [get_cells *] {
    if {[is_hold_cell $cell]} {
        lappend hb_cells $cell
    }
}
foreach cell $hb_cells {
    set name [get_full_name $cell]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set path [find_timing_paths -through $input -path_delay min]
    if {$path eq ""} {
        dict incr counts other
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_object [get_property $path startpoint]
    set end_pin [lindex [split $end /] end]
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    if {[string match hdr* $start]} {
        set class header_to_fanout
    } elseif {$end_pin eq "SI"} {
        set class scan_shift
    } elseif {[string match u_pipe* $start]} {
        set class partition_to_top
    } elseif {[string match u_pipe* $end] && $start_unit eq "u_hdr_fanout"} {
        set class fanout_to_partition
    } elseif {[regexp {^(u_rpt_|u_cfg_|u_thr_|rpt_|cfg_|thr_|u_fifo|u_mgmt)} $start_unit] ||
              [regexp {^(u_rpt_|u_cfg_|u_thr_|rpt_|cfg_|thr_|u_fifo|u_mgmt)} $end_unit]} {
        set class report_config_threshold
    } else {
        set class other
    }
    dict incr counts $class
    set cell_delay [expr {([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise] +
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]) / 2.0}]
    if {[string is double -strict $cell_delay] && abs($cell_delay) < 1e5} {
        dict set delays $class [expr {[dict get $delays $class] + $cell_delay}]
    }
    if {![dict exists $examples $class]} {
        dict set examples $class "$start -> $end"
    }
}
puts $out "hold_cells [llength $hb_cells]"
foreach class $classes {
    puts $out [format "class %s cells %d delay_ps %.0f example %s" $class [dict get $counts $class] \
        [dict get $delays $class] [expr {[dict exists $examples $class] ? [dict get $examples $class] : "-"}]]
}

# --- clock arrivals of the top's registers, midway between early and late as the port budgets
# count them, by unit
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || abs($early) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}
set mean [mean_clock_arrival core_clk]
puts $out [format "mean_clock_arrival_ps %.1f" $mean]
set unit_sum {}
set unit_count {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    set unit [unit_of [get_full_name $cell]]
    dict set unit_sum $unit [expr {[expr {[dict exists $unit_sum $unit] ? [dict get $unit_sum $unit] : 0.0}] + $arrival}]
    dict incr unit_count $unit
}
dict for {unit count} $unit_count {
    puts $out [format "unit %s registers %d mean_arrival_ps %.1f" $unit $count [expr {[dict get $unit_sum $unit] / $count}]]
}

# --- the registers behind the header inputs
source [file join [file dirname [info script]] .. int_sink clock_procs.tcl]
set file [open [file join $::env(PIPE_VIEWS) sink_pipe_$corner.pins]]
set pin_arrivals {}
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) ([0-9.]+) [0-9]+$} $line -> pin arrival]} {
        error "sink_pipe_$corner.pins: unparsed line '$line'"
    }
    dict set pin_arrivals $pin $arrival
}
close $file
set derate [expr {$late ? 1.05 : 0.95}]
set header_ports [get_ports hdr*]
set block [ord::get_db_block]
set rows {}
foreach clock_pin [header_capture_clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    set name [get_full_name $cell]
    set arrival [clock_arrival $clock_pin]
    set worst 1e9
    set hb_delay 0.0
    foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_name $data] ni {D}} {
            continue
        }
        set path [find_timing_paths -from $header_ports -to $data -path_delay min]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set hb_delay 0.0
            set previous ""
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                set point_arrival [get_property $point arrival]
                if {$previous ne "" && [get_name $point_pin] eq "Y" && [is_hold_cell [get_cells -of_objects $point_pin]]} {
                    set hb_delay [expr {$hb_delay + $point_arrival - $previous}]
                }
                set previous $point_arrival
            }
        }
    }
    # clock offsets to the partition registers that this register launches into
    set low 1e9
    set high -1e9
    foreach target [launch_partition_pins [$block findInst $name]] {
        lassign $target pipe pin
        if {![dict exists $pin_arrivals $pin]} {
            continue
        }
        set pipe_clock [get_pins $pipe/clk]
        set pipe_arrival [expr {$late ? [get_property $pipe_clock arrival_max_rise] : [get_property $pipe_clock arrival_min_rise]}]
        set reg_arrival [expr {$late ? [get_property $clock_pin arrival_max_rise] : [get_property $clock_pin arrival_min_rise]}]
        set offset [expr {($pipe_arrival / $derate + [dict get $pin_arrivals $pin]) - $reg_arrival / $derate}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    lappend rows [list $name $arrival $worst $hb_delay $low $high]
}
set report [open $::env(ANALYSIS_OUT).registers w]
puts $report "register arrival_ps hold_slack_ps hold_delay_cells_ps slack_without_ps offset_low_ps offset_high_ps"
foreach row $rows {
    lassign $row name arrival slack hb low high
    puts $report [format "%s %.1f %.1f %.1f %.1f %.1f %.1f" $name $arrival $slack $hb [expr {$slack - $hb}] $low $high]
}
close $report
close $out
