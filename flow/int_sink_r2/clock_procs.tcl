# Release 2.0 of the top: the release's clock procedures (flow/int_sink/clock_procs.tcl), and the
# rules that this layout adds or changes. A launching or a report gate is centred on the bound of
# the clock-offset check rather than on the partition's mean, at both corners and pin by pin; the
# header inputs' hold is repaired against the earliest reference that any check counts from.
set ::r2_flow_dir [file dirname [info script]]
source [file join [file dirname [info script]] .. int_sink clock_procs.tcl]
source [file join [file dirname [info script]] .. .. tools repair_options.tcl]

# Offsets of a launching gate's registers from the registers that capture them (capture less
# launch), as launch_offsets takes them, but kept apart by corner: slow low and high, fast low
# and high.
proc launch_offsets_by_corner {launches} {
    set slow_pins [partition_pin_arrivals slow]
    set fast_pins [partition_pin_arrivals fast]
    set bounds [list 1e9 -1e9 1e9 -1e9]
    foreach launch $launches {
        lassign $launch register pipe pin
        if {![dict exists $slow_pins $pin] || ![dict exists $fast_pins $pin]} {
            error "no clock arrival for the registers behind partition pin $pin"
        }
        set clock [get_pins $pipe/clk]
        set register_pin [get_pins $register]
        set slow [expr {[late_arrival $clock] / 1.05 + [pipe_clock_shift $pipe slow] + [dict get $slow_pins $pin] -
            [late_arrival $register_pin] / 1.05}]
        set fast [expr {[early_arrival $clock] / 0.95 + [pipe_clock_shift $pipe fast] + [dict get $fast_pins $pin] -
            [early_arrival $register_pin] / 0.95}]
        set bounds [widen $bounds $slow $fast]
    }
    return $bounds
}

# Shift of a partition's register clocks from the arrivals that its views give (ps), at a corner.
# None here; a later release may source its own rule from CLOCK_PROCS_EXTRA.
proc pipe_clock_shift {pipe corner} {
    return 0.0
}

proc widen {bounds slow fast} {
    lassign $bounds slow_low slow_high fast_low fast_high
    list [expr {min($slow_low, $slow)}] [expr {max($slow_high, $slow)}] \
        [expr {min($fast_low, $fast)}] [expr {max($fast_high, $fast)}]
}

# least distance of a window from the bound of the clock-offset check, at either corner
proc bound_margin {bounds} {
    lassign $bounds slow_low slow_high fast_low fast_high
    set bound $::clock_offset_bound
    expr {min($bound - $slow_high, $bound + $slow_low, $bound - $fast_high, $bound + $fast_low)}
}

# partition pins behind a register's data input, through buffers, inverters and the clamp gates,
# as pairs of partition and pin
proc register_partition_sources {inst} {
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[net_partition_sources [$iterm getNet] 0]
        }
    }
    return $sources
}

proc net_partition_sources {net depth} {
    if {$depth > 6 || [$net getFirstOutput] eq "NULL"} {
        return {}
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {$name eq "sink_pipe"} {
        return [list [list [$inst getName] [[$driver getMTerm] getName]]]
    }
    set clamp [regexp $::clamp_pattern [string map {\\ {}} [$inst getName]]]
    if {![regexp {^(BUF|INV)} $name] && !$clamp} {
        return {}
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
    }
    net_partition_sources [$input getNet] [expr {$depth + 1}]
}

# Offsets of a report gate from the partition registers that launch into it, by corner as above:
# the gate's clock pin captures the enable, and its registers capture the data. Each counts
# against the partition's registers that drive the pin it comes from, or against the partition's
# mean where no pin is found.
proc boundary_offsets_by_corner {gate pipe} {
    set slow_pins [partition_pin_arrivals slow]
    set fast_pins [partition_pin_arrivals fast]
    set clock [get_pins $pipe/clk]
    set pipe_slow [expr {[late_arrival $clock] / 1.05 + [pipe_clock_shift $pipe slow]}]
    set pipe_fast [expr {[early_arrival $clock] / 0.95 + [pipe_clock_shift $pipe fast]}]
    set mean_slow [expr {[partition_arrival $pipe] / 1.05 - $pipe_slow}]
    set mean_fast [expr {[partition_arrival_fast $pipe] / 0.95 - $pipe_fast}]
    set captures {}
    set gate_pin [get_pins [$gate getName]/CLK]
    set enable_pins [net_partition_sources [[$gate findITerm ENA] getNet] 0]
    lappend captures [list $gate_pin $enable_pins]
    foreach iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
        set register [$iterm getInst]
        lappend captures [list [get_pins [$register getName]/[[$iterm getMTerm] getName]] \
            [register_partition_sources $register]]
    }
    set bounds [list 1e9 -1e9 1e9 -1e9]
    foreach capture $captures {
        lassign $capture capture_pin sources
        set capture_slow [expr {[late_arrival $capture_pin] / 1.05}]
        set capture_fast [expr {[early_arrival $capture_pin] / 0.95}]
        set launches {}
        foreach source $sources {
            lassign $source source_pipe pin
            if {$source_pipe eq $pipe && [dict exists $slow_pins $pin] && [dict exists $fast_pins $pin]} {
                lappend launches [list [dict get $slow_pins $pin] [dict get $fast_pins $pin]]
            }
        }
        if {![llength $launches]} {
            set launches [list [list $mean_slow $mean_fast]]
        }
        foreach launch $launches {
            lassign $launch launch_slow launch_fast
            set bounds [widen $bounds [expr {$capture_slow - $pipe_slow - $launch_slow}] \
                [expr {$capture_fast - $pipe_fast - $launch_fast}]]
        }
    }
    return $bounds
}

# A delay buffer ahead of a gate's clock pin, or none: one is added while that widens the
# window's least distance from the bound at either corner, until that distance is enough, and the
# last one added by this rule is taken out again where that widens it or leaves enough. Returns
# the number of buffers added less those taken out.
proc centre_on_bound {gate offsets_command prefix parasitics master {enough 1e9}} {
    set block [ord::get_db_block]
    set name [$gate getName]
    regsub -all {[][\\.]+} $name _ plain
    set change 0
    for {set round 0} {$round < 6} {incr round} {
        set before [bound_margin [{*}$offsets_command]]
        if {$before >= $enough} {
            break
        }
        set clock_iterm [$gate findITerm CLK]
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $master \
            -buffer_name ${plain}_${prefix} -net_name ${plain}_${prefix}_net]
        set buffer_inst [$block findInst [get_full_name $buffer]]
        $buffer_inst setDoNotTouch 1
        $gate setDoNotTouch $kept
        update_parasitics $parasitics
        set after [bound_margin [{*}$offsets_command]]
        if {$after > $before + 0.5} {
            incr change
            continue
        }
        remove_delay_buffer $gate $buffer_inst $parasitics
        break
    }
    if {$change == 0} {
        # the gate may be late: try without the last delay buffer ahead of it
        set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match *_${prefix}* [[$driver getInst] getName]]} {
            set before [bound_margin [{*}$offsets_command]]
            set buffer_inst [$driver getInst]
            set input_net [[$buffer_inst findITerm A] getNet]
            set output_net [[$buffer_inst findITerm Y] getNet]
            remove_delay_buffer $gate $buffer_inst $parasitics
            set after [bound_margin [{*}$offsets_command]]
            if {$after > $before + 0.5 || $after >= $enough} {
                incr change -1
            } else {
                set kept [$gate isDoNotTouch]
                $gate setDoNotTouch 0
                set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $master \
                    -buffer_name ${plain}_${prefix} -net_name ${plain}_${prefix}_net]
                [$block findInst [get_full_name $buffer]] setDoNotTouch 1
                $gate setDoNotTouch $kept
                update_parasitics $parasitics
            }
        }
    }
    return $change
}

# takes a delay buffer out from ahead of a gate, whose clock pin then joins the buffer's input net
proc remove_delay_buffer {gate buffer_inst parasitics} {
    remove_buffer_ahead [$gate findITerm CLK] $buffer_inst $parasitics
}

proc remove_buffer_ahead {clock_iterm buffer_inst parasitics} {
    set input_net [[$buffer_inst findITerm A] getNet]
    set output_net [[$buffer_inst findITerm Y] getNet]
    $buffer_inst setDoNotTouch 0
    $clock_iterm disconnect
    $buffer_inst setDoNotTouch 0
    odb::dbInst_destroy $buffer_inst
    if {[llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
    $clock_iterm connect $input_net
    update_parasitics $parasitics
}

# The launching gates' registers also capture the header inputs, whose hold counts from the top's
# mean clock arrival, so each stays as early as the bound allows: delay goes ahead of it only
# until the window lies clock_offset_margin inside the bound.
proc centre_launch_clock_gates_on_bound {parasitics master} {
    set change 0
    dict for {gate launches} [launch_clock_gates] {
        incr change [centre_on_bound $gate [list launch_offsets_by_corner $launches] launch_delay $parasitics $master \
            $::clock_offset_margin]
    }
    return $change
}

proc centre_boundary_clock_gates_on_bound {parasitics master} {
    set change 0
    dict for {gate pipe} [boundary_clock_gates] {
        incr change [centre_on_bound $gate [list boundary_offsets_by_corner $gate $pipe] delay $parasitics $master]
    }
    return $change
}

# least margin to the bound and the window of every launching and every report gate
proc report_gates_on_bound {channel} {
    foreach {kind gates command} [list launching [launch_clock_gates] launch_offsets_by_corner \
            report [boundary_clock_gates] boundary] {
        set all [list 1e9 -1e9 1e9 -1e9]
        set margins {}
        dict for {gate value} $gates {
            if {$command eq "boundary"} {
                set bounds [boundary_offsets_by_corner $gate $value]
            } else {
                set bounds [launch_offsets_by_corner $value]
            }
            lassign $bounds a b c d
            set all [widen [widen $all $a $c] $b $d]
            lappend margins [list [bound_margin $bounds] [$gate getName]]
        }
        lassign $all slow_low slow_high fast_low fast_high
        puts $channel [format "%s gates: slow %.1f to %.1f ps, fast %.1f to %.1f ps, least margin to the bound %.1f ps" \
            $kind $slow_low $slow_high $fast_low $fast_high [bound_margin $all]]
        foreach entry [lrange [lsort -real -index 0 $margins] 0 4] {
            puts $channel [format "  %s gate %s: margin %.1f ps" $kind {*}[lreverse $entry]]
        }
    }
}

# Mean clock arrival over both levels' registers at one corner, as flat timing counts the port
# budgets: the top's registers on the core clock at their nominal arrival, and each partition's
# registers at its clock pin's nominal arrival plus their mean insertion delay at that corner.
proc flat_mean_arrival {corner} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_$corner.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+) registers ([0-9]+)} $line -> insertion count]} {
        error "sink_pipe_$corner.insertion: no mean insertion delay"
    }
    set flops [top_flops]
    if {$corner eq "slow"} {
        set top [expr {[late_arrival $flops] / 1.05}]
    } else {
        set top [expr {[early_arrival $flops] / 0.95}]
    }
    set sum [expr {$top * [llength $flops]}]
    set total [llength $flops]
    foreach name [pipe_names] {
        set clock [get_pins $name/clk]
        set pin [expr {($corner eq "slow" ? [late_arrival $clock] / 1.05 : [early_arrival $clock] / 0.95) +
            [pipe_clock_shift $name $corner]}]
        set sum [expr {$sum + ($pin + $insertion) * $count}]
        incr total $count
    }
    list [expr {$sum / $total}] $top
}

# The header inputs' minimum delay for the hold repair: 0 from the top's mean, as sign-off counts
# it, or earlier by as much as the mean over both levels lies before the top's at either corner,
# as flat timing counts it. Returns the shift (ps, 0 or negative).
proc header_hold_reference {} {
    set shift 0.0
    foreach corner {slow fast} {
        lassign [flat_mean_arrival $corner] flat top
        puts [format "hold reference: %s corner, mean over both levels %.1f ps, the top's %.1f ps" $corner $flat $top]
        set shift [expr {min($shift, $flat - $top)}]
    }
    return $shift
}

# The one hold repair, on the extracted wires, with the kit's delay cells alone: the plain
# buffers are kept out for its call. It aims at the hold margin and pads no end that meets it,
# which the repair would otherwise do; the options for that are the router's own (tools/). The header inputs' minimum delay counts from the earlier of
# the top's mean clock arrival and the mean over both levels at either corner.
proc repair_hold_with_delay_cells {margin} {
    set header_shift [header_hold_reference]
    set header_outside [at_mean_arrival core_clk]
    set_input_delay {*}$header_outside -min $header_shift [get_ports {hdr*}]
    puts [format "hold reference: the header inputs' minimum delay %.1f ps" $header_shift]
    unset_dont_use $::hold_cells
    set_dont_use {BUF*_ASAP7*}
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin \
        -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
    unset_dont_use {BUF*_ASAP7*}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
    set_input_delay {*}$header_outside -min 0 [get_ports {hdr*}]
}

# Repair of slew and load, as the release's, with the SLVT buffers and inverters kept out: the
# repeaters along the header buses and the clamp controls are most of the top's cells, and the
# setup repair that follows sizes and swaps the ones on late paths.
proc repair_design_with_scan_enable {} {
    set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

# SLVT cells of the data paths go back to LVT, one at a time from the cell with the most setup
# slack, wherever the slack at the cell's outputs stays at least margin (ps). LVT and SLVT cells
# share their layout, so nothing moves and no wire changes. The clock tree's cells, which carry
# no data, and the cells that the flow keeps (clamps, trunk) stay as they are.
proc swap_slvt_by_slack {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch] || [string match ICG* $name]} {
            continue
        }
        set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {![llength $outputs] || [lsearch -exact [lmap pin $outputs {sta::is_clock $pin}] 1] >= 0} {
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
        if {$slack >= $margin + 5} {
            lappend candidates [list $slack $inst [regsub {_SL$} $name _L]]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst replacement
        set lvt [$db findMaster $replacement]
        if {$lvt eq "NULL"} {
            continue
        }
        set slvt [$inst getMaster]
        $inst swapMaster $lvt
        set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        set after [tcl::mathfunc::min {*}[lmap pin [concat $outputs $inputs] {get_property $pin slack_max}]]
        if {$after < $margin} {
            $inst swapMaster $slvt
        } else {
            incr swapped
        }
    }
    return $swapped
}

# A launching gate whose registers capture a path short of the setup margin, which are the
# fan-out registers far along the header buses, takes delay ahead of it while its window stays
# clock_offset_margin inside the bound and their worst setup slack grows. Their header inputs are
# long, so the later clock costs them no hold.
proc skew_launch_clock_gates_for_setup {parasitics master} {
    set block [ord::get_db_block]
    set added 0
    dict for {gate launches} [launch_clock_gates] {
        set name [$gate getName]
        regsub -all {[][\\.]+} $name _ plain
        set data_pins {}
        foreach iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/D]
            if {[llength $pin]} {
                lappend data_pins $pin
            }
        }
        if {![llength $data_pins]} {
            continue
        }
        for {set round 0} {$round < 3} {incr round} {
            set before [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
            if {$before >= $::setup_margin} {
                break
            }
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            set buffer [insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $master \
                -buffer_name ${plain}_setup_delay -net_name ${plain}_setup_delay_net]
            set buffer_inst [$block findInst [get_full_name $buffer]]
            $buffer_inst setDoNotTouch 1
            $gate setDoNotTouch $kept
            update_parasitics $parasitics
            set after [tcl::mathfunc::min {*}[lmap pin $data_pins {get_property $pin slack_max}]]
            set margin [bound_margin [launch_offsets_by_corner $launches]]
            if {$after > $before + 0.5 && $margin >= $::clock_offset_margin} {
                incr added
                continue
            }
            remove_delay_buffer $gate $buffer_inst $parasitics
            break
        }
    }
    return $added
}

# Fill, then detailed routing. The router can stop a few violations short, with nets pressed onto
# one M7 track over the upper partitions or at the scan enable's leaves. A second call takes the
# routes up as they stand. Where violations are still left, the nets in them lose their wires and
# are routed again on new guides.
proc fill_and_route {build_dir} {
    filler_placement $::fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    for {set pass 0} {$pass < 4 && [drc_count $build_dir/eco_drc.rpt] > 0} {incr pass} {
        if {$pass >= 2} {
            global_route -start_incremental
            foreach net [drc_nets $build_dir/eco_drc.rpt] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental
        }
        detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    }
}

# A launching or report gate whose registers see a clock slew above limit at the slow corner takes
# the next stronger master, up to master_list's last. Sign-off holds clock pins to 60 ps at the
# typical corner, which is about 1.4 times less than the slow corner's slew on these branches
# (trial t16). Returns the gates that changed, which are unlocked so that legalizing can move them.
proc strengthen_gates_for_slew {limit master_list} {
    set db [ord::get_db]
    set changed {}
    set gates [concat [dict keys [launch_clock_gates]] [dict keys [boundary_clock_gates]]]
    foreach gate $gates {
        set pins [lmap iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        if {![llength $pins]} {
            continue
        }
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$slew <= $limit} {
            continue
        }
        set index [lsearch -exact $master_list [[$gate getMaster] getName]]
        if {$index < 0 || $index + 1 >= [llength $master_list]} {
            puts [format "clock slew: %s, %.1f ps at its registers, has no stronger master" [$gate getName] $slew]
            continue
        }
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $gate swapMaster [$db findMaster [lindex $master_list [expr {$index + 1}]]]
        $gate setDoNotTouch $kept
        if {[$gate getPlacementStatus] eq "LOCKED"} {
            $gate setPlacementStatus PLACED
        }
        puts [format "clock slew: %s, %.1f ps at its registers, now %s" [$gate getName] $slew [lindex $master_list [expr {$index + 1}]]]
        lappend changed $gate
    }
    return $changed
}

# Parasitics of the routed top as sign-off extracts them: the layout goes out as DEF, OpenROAD's
# extractor reads it with the kit's LEFs and the same cut resistances (extract.tcl), and the
# SPEF comes back under the name given.
proc extract_as_signoff {build_dir name} {
    set platform_dir $::env(PLATFORM_DIR)
    write_def $build_dir/$name.def
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavor {L R SL} {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach memory {fakeram7_128x64 fakeregfile_128x64} {
        lappend lefs $platform_dir/lef/$memory.lef
    }
    lappend lefs [file join $::env(PIPE_VIEWS) sink_pipe.lef]
    set ::env(EXTRACT_DEF) $build_dir/$name.def
    set ::env(EXTRACT_SPEF) $build_dir/$name.spef
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
    set ::env(EXTRACT_CUTS) $::cut_resistances
    exec openroad -no_splash -exit [file join $::r2_flow_dir extract.tcl] > $build_dir/$name.extract.log 2>@1
    if {![file exists $build_dir/$name.spef] || [file size $build_dir/$name.spef] == 0} {
        error "no parasitics from $build_dir/$name.def"
    }
    read_spef $build_dir/$name.spef
}

if {[info exists ::env(CLOCK_PROCS_EXTRA)] && $::env(CLOCK_PROCS_EXTRA) ne ""} {
    source $::env(CLOCK_PROCS_EXTRA)
}
