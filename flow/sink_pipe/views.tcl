set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
source $flow_dir/settings.tcl
set timing_corners [list $corner]
source $flow_dir/platform.tcl
set view_dir $build_dir/views

read_db $build_dir/6_final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/sink_pipe_$corner.spef
read_spef $view_dir/sink_pipe_$corner.spef
set ::clock_tree_built 1
set ::partition_view 1
read_sdc $flow_dir/sink_pipe.sdc

write_timing_model -library_name sink_pipe_$corner $view_dir/sink_pipe_$corner.lib

# Mean clock arrival at the registers from the clock pin, which the top balances its own flops
# against. The timing view gives only the earliest and latest register.
set_propagated_clock [all_clocks]

# Clock pins of the registers but the spare flops, whose clocks are tied. Any other register
# without a clock stops the step.
proc clocked_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        } elseif {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            error "views: register [get_full_name $pin] has no clock"
        }
    }
    return $pins
}

set sum 0.0
set count 0
foreach pin [clocked_register_pins] {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
}
set insertion [open $view_dir/sink_pipe_$corner.insertion w]
puts $insertion [format "mean_insertion_ps %.1f registers %d" [expr {$sum / $count}] $count]
close $insertion

# mean clock arrival from the clock pin at the registers behind each pin: those that an input
# reaches and those that drive an output; the top centres its launching clock gates on these
set register_clocks {}
foreach pin [clocked_register_pins] {
    dict set register_clocks [get_full_name $pin] [expr {([get_property $pin arrival_min_rise] +
        [get_property $pin arrival_max_rise]) / 2.0}]
}
proc pin_arrivals {register_clocks} {
    set pin_lines {}
    foreach object [get_ports *] {
        set port [get_full_name $object]
        if {$port eq "clk"} {
            continue
        }
        if {[get_property $object direction] eq "input"} {
            set cells [get_cells -quiet -of_objects [get_fanout -from $object -endpoints_only]]
        } else {
            set cells [get_cells -quiet -of_objects [get_fanin -to $object -startpoints_only]]
        }
        set sum 0.0
        set count 0
        foreach cell $cells {
            foreach pin [get_pins -quiet -of_objects $cell] {
                set name [get_full_name $pin]
                if {[dict exists $register_clocks $name]} {
                    set sum [expr {$sum + [dict get $register_clocks $name]}]
                    incr count
                }
            }
        }
        if {$count} {
            lappend pin_lines [format "%s %.1f %d" $port [expr {$sum / $count}] $count]
        }
    }
    return $pin_lines
}
set pin_lines [pin_arrivals $register_clocks]
set pin_file [open $view_dir/sink_pipe_$corner.pins w]
puts $pin_file [join [lsort $pin_lines] \n]
close $pin_file
# every header, threshold and credit input must have registers behind it
set listed {}
foreach line $pin_lines {
    dict set listed [lindex $line 0] 1
}
set missing {}
foreach object [get_ports {hdr_* thr_wr_* rpt_credit}] {
    set port [get_full_name $object]
    if {![dict exists $listed $port]} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    error "views: no registers behind the inputs $missing"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/sink_pipe.lef
    write_verilog -remove_cells [physical_cells] $view_dir/sink_pipe.v
    write_sdc $view_dir/sink_pipe.sdc
}

# The same arrivals with a clock transition at the clock pin, which the lines above count from an
# ideal edge: at the top the pin sees the transition of the top's clock net, and the partition's
# registers then come some 0.23 ps later for each ps of it. One line for the mean over all
# registers and one for each pin, with the arrival at each transition in the header.
set transitions {0 10 20 30 40 60}
set columns {}
foreach transition $transitions {
    set_input_transition $transition [get_ports clk]
    set clocks {}
    set sum 0.0
    set count 0
    foreach pin [clocked_register_pins] {
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        dict set clocks [get_full_name $pin] $time
        set sum [expr {$sum + $time}]
        incr count
    }
    set column [dict create mean [format %.1f [expr {$sum / $count}]]]
    foreach line [pin_arrivals $clocks] {
        dict set column [lindex $line 0] [lindex $line 1]
    }
    lappend columns $column
}
set slew_file [open $view_dir/sink_pipe_$corner.slew w]
puts $slew_file "# clock arrival at the registers (ps) with a clock transition at the clock pin of $transitions ps"
puts $slew_file "transitions $transitions"
foreach key [concat mean [lsort [lsearch -all -inline -not -exact [dict keys [lindex $columns 0]] mean]]] {
    set values {}
    foreach column $columns {
        lappend values [dict get $column $key]
    }
    puts $slew_file "$key $values"
}
close $slew_file
