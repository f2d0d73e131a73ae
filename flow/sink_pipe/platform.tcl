set platform_dir $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef

# Timing corners, the slow one alone unless the script names others first. The banks have a
# typical view only, which serves every corner.
if {![info exists timing_corners]} {
    set timing_corners {slow}
}
set corner_libraries {slow SS typical TT fast FF}
# The kit has a later release of some libraries at some corners. The flow keeps to one release.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set corner_option {}
    if {[llength $timing_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    set library_corner [dict get $corner_libraries $corner]
    foreach flavor {LVT RVT SLVT} {
        dict for {group release} $library_releases {
            read_liberty {*}$corner_option \
                [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${library_corner}_nldm_${release}.lib*]
        }
    }
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram_256x64.lib
}

# Flops that have no scan twin are barred, so every register can take a scan flop after the
# floorplan. Scan flops come in only by that swap. The fractional sizes are the kit's usual
# ban for pin access.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*
}
set_dont_use $dont_use_cells

# taps, fillers and decaps, which a netlist leaves out
proc physical_cells {} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# worst setup, total setup and worst hold slack of each corner, one line a corner
proc write_slack_summary {path corners} {
    set summary [open $path w]
    foreach corner $corners {
        puts $summary [format "%s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    close $summary
}
