# The database, DEF and netlist are written ahead of extraction, which drops the router's patches.
proc write_final_layout {build_dir} {
    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells [physical_cells] $build_dir/6_final.v
}

# placement, router and antenna checks; the count of antenna violations is returned
proc check_final_layout {build_dir} {
    check_placement
    detailed_route -check_only -output_drc $build_dir/final_drc.rpt
    return [check_antennas -report_file $build_dir/final_antenna.txt]
}

# extracted timing of every corner with the clock tree built, and the electrical checks
proc report_final_timing {build_dir sdc corners} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_final.spef
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc $sdc

    foreach corner $corners {
        report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 \
            -fields {slew cap fanout} > $build_dir/final_paths_$corner.txt
        report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $build_dir/final_hold_$corner.txt
        report_checks -corner $corner -path_delay max -group_path_count 5000 -format end -digits 1 \
            > $build_dir/final_endpoints_$corner.txt
    }
    report_clock_skew -digits 1 > $build_dir/final_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
}

# Area of cells, taps and macros in um2, fill and decaps aside, and the count of cells, SLVT cells
# and hold delay cells, taps and macros aside, as a dict.
proc final_cell_counts {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set used 0.0
    set cells 0
    set slvt 0
    set delay_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[string match TAPCELL* $name] || [$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[string match HB* $name]} {
            incr delay_cells
        }
    }
    dict create used $used cells $cells slvt $slvt delay_cells $delay_cells
}

# slack of each corner, one line a corner, then a line for each name and value of the figures
proc write_final_summary {build_dir corners figures} {
    set summary [open $build_dir/final_summary.txt w]
    foreach corner $corners {
        puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    foreach {name value} $figures {
        puts $summary "$name $value"
    }
    close $summary
}
