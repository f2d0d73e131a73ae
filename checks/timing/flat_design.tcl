set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set library_corner [dict get {slow SS typical TT fast FF} $corner]

# A sign-off export older than its level's layout is stale, unless that layout was written again
# unchanged.
foreach {netlist layout} [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_LAYOUT) \
    $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_LAYOUT)] {
    if {![file exists $netlist]} {
        error "no netlist $netlist"
    }
    if {$layout eq "" || [file mtime $netlist] >= [file mtime $layout]} {
        continue
    }
    if {[catch {exec cmp -s $layout [file join [file dirname $netlist] final.def]}]} {
        error "$netlist is older than $layout: run that level's sign-off again"
    }
}

# technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set memories {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
}

# libraries of the corner, in the release that the flow keeps to
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {LVT RVT SLVT} {
    dict for {group release} $library_releases {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${library_corner}_nldm_${release}.lib*]
    }
}
# the memories' typical views, which serve every corner
foreach memory $memories {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Both levels' netlists stay hierarchical, so that the partition's parasitics can be read once for
# each of its instances.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set instances $::env(FLAT_INSTANCES)
set clock_pin $::env(FLAT_CLOCK_PIN)
foreach instance $instances {
    if {[get_pins -quiet $instance/$clock_pin] eq ""} {
        error "no instance $instance with a pin $clock_pin in $::env(FLAT_TOP_NETLIST)"
    }
}

# parasitics of the corner, the top's and the partition's under each instance
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file exists [string map [list %CORNER% $library_corner] $spef]]} {
        error "no parasitics [string map [list %CORNER% $library_corner] $spef]"
    }
}
read_spef [string map [list %CORNER% $library_corner] $::env(FLAT_TOP_SPEF)]
foreach instance $instances {
    read_spef -path $instance [string map [list %CORNER% $library_corner] $::env(FLAT_PARTITION_SPEF)]
}

# Every driver with a load must have its wire. Those left are outputs that drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        error "unannotated driver $name is not a pin of the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
        lappend bare_loaded $name
    }
}
if {[llength $bare_loaded]} {
    error "[llength $bare_loaded] loaded nets have no parasitics, such as [lindex $bare_loaded 0]"
}
