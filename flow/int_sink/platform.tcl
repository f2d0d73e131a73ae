set platform_dir $::env(PLATFORM_DIR)

# technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$memory.lef
}

# Timing corners, the slow one alone unless the script names others first. The memories have a
# typical view only, which serves every corner. The partition has a view for each corner, written
# by its own flow from its routed database.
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
    foreach memory {fakeram7_128x64 fakeregfile_128x64} {
        read_liberty {*}$corner_option $platform_dir/lib/NLDM/$memory.lib
    }
    if {[info exists ::env(PIPE_VIEWS)]} {
        read_liberty {*}$corner_option $::env(PIPE_VIEWS)/sink_pipe_$corner.lib
    }
}

# same bans as the partition, so that every register can take a scan flop
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*
}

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
