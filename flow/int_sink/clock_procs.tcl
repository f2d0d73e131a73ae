# centre of an instance or a pin box, in database units
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# registers and gates that a clock gate's output reaches, through buffers and inverters
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            lappend sinks {*}[gated_sinks [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Splits pins into groups of at most limit by location (k-means, seeded along the longer side),
# and returns the groups. A third more groups than the limit needs leave room, so that a register
# seldom has to join a far group because the near ones are full, as a unit split between two
# channels would otherwise make it.
proc cluster_pins {iterms limit} {
    set count [llength $iterms]
    set groups [expr {int(ceil(4.0 * $count / (3.0 * $limit)))}]
    set points {}
    foreach iterm $iterms {
        lappend points [box_centre [$iterm getBBox]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend centres [lindex $points [lindex $order [expr {($group * 2 + 1) * $count / (2 * $groups)}]]]
    }
    for {set round 0} {$round < 12} {incr round} {
        # nearest centre with room, farthest points first so that full groups spill evenly
        set members [lrepeat $groups {}]
        set distances {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x y
            set best {}
            for {set group 0} {$group < $groups} {incr group} {
                lassign [lindex $centres $group] cx cy
                lappend best [list [expr {abs($x - $cx) + abs($y - $cy)}] $group]
            }
            lappend distances [list $index [lsort -real -index 0 $best]]
        }
        foreach entry [lsort -real -decreasing -command {apply {{a b} {
                expr {[lindex $a 1 0 0] < [lindex $b 1 0 0] ? -1 : [lindex $a 1 0 0] > [lindex $b 1 0 0]}}}} $distances] {
            lassign $entry index choices
            foreach choice $choices {
                set group [lindex $choice 1]
                if {[llength [lindex $members $group]] < $limit} {
                    lset members $group [concat [lindex $members $group] $index]
                    break
                }
            }
        }
        set centres {}
        foreach group_members $members {
            set sx 0
            set sy 0
            foreach index $group_members {
                lassign [lindex $points $index] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set size [expr {max(1, [llength $group_members])}]
            lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
        }
    }
    set result {}
    foreach group_members $members {
        if {[llength $group_members]} {
            lappend result [lmap index $group_members {lindex $iterms $index}]
        }
    }
    return $result
}

# Every clock gate of the top that drives more than limit registers (boundary_limit for a gate
# with an enable from a partition) is cloned, one copy per group of nearby registers, and each
# copy stands at the centre of its group. A single gate would drive
# a tree that spans its unit (up to 52 um from the gate and four levels deep for the fan-out data
# gates), whose own delay the tree builder can balance only by clocking the gate early.
proc clone_clock_gates {pattern limit boundary_limit} {
    set block [ord::get_db_block]
    set clones 0
    set boundary [boundary_clock_gates]
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set gate_limit [expr {[dict exists $boundary $inst] ? $boundary_limit : $limit}]
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [gated_sinks $net]
        if {[lsearch -exact [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
            continue
        }
        if {[llength $sinks] <= $gate_limit} {
            lassign [box_centre_of $sinks] x y
            place_at $inst $x $y
            continue
        }
        set groups [cluster_pins $sinks $gate_limit]
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set gate $inst
            } else {
                set name [$inst getName]_clone$index
                set gate [odb::dbInst_create $block [$inst getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set gated_net [odb::dbNet_create $block [$net getName]_clone$index]
                $gated_net setSigType CLOCK
                [$gate findITerm GCLK] connect $gated_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $gated_net
                }
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] addInst $gate
                }
                incr clones
            }
            lassign [box_centre_of $group] x y
            place_at $gate $x $y
            incr index
        }
    }
    return $clones
}

proc box_centre_of {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [box_centre [$iterm getBBox]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

# a buffer of the pipe clock's trunk, placed and kept from repair
proc trunk_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    place_at $buffer $x $y
    $buffer setDoNotTouch 1
    return $buffer
}

proc inside_partition {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Repeaters along a route of corner points (database units): one at the start, one at each
# corner and at the end, and evenly spaced ones between, at most step microns apart, on every
# segment in the channels. A segment over a partition, where no cell can stand, is one span.
# Returns the net at the end of the route.
proc trunk_route {prefix master points step input_net} {
    set step [expr {$step * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign [lindex $points 0] px py
    set net [[[trunk_buffer ${prefix}_0 $master $px $py $input_net] findITerm Y] getNet]
    set index 1
    foreach point [lrange $points 1 end] {
        lassign $point x y
        set length [expr {abs($x - $px) + abs($y - $py)}]
        if {$length == 0} {
            continue
        }
        set parts 1
        if {![inside_partition [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]} {
            set parts [expr {int(ceil(double($length) / $step))}]
        }
        for {set part 1} {$part <= $parts} {incr part} {
            set bx [expr {$px + ($x - $px) * $part / $parts}]
            set by [expr {$py + ($y - $py) * $part / $parts}]
            set net [[[trunk_buffer ${prefix}_$index $master $bx $by $net] findITerm Y] getNet]
            incr index
        }
        set px $x
        set py $y
    }
    return $net
}

# names of the partitions, and the top's flops on the core clock
proc pipe_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sink_pipe"} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc top_flops {} {
    set flops {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match u_pipe* [get_full_name $cell]] || !([string match *DFF* $master] || [string match SDF* $master])} {
            continue
        }
        # spare flops have their clock pins tied and no clock
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "core_clk"} {
            lappend flops $pin
        }
    }
    return $flops
}

# Clock arrival at a partition's registers: its clock pin's late arrival, which is the slow
# corner's where both corners are loaded, and the mean insertion delay of its registers that the
# partition's flow writes with its slow timing view, derated late like the pin.
proc partition_arrival {name} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_slow.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+)} $line -> insertion]} {
        error "sink_pipe_slow.insertion: no mean insertion delay"
    }
    expr {[late_arrival [get_pins $name/clk]] + 1.05 * $insertion}
}

# late rising arrival, which is the slow corner's where both corners are loaded
proc late_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at [llength $pins] pins"
    }
    expr {$sum / $count}
}

proc set_dont_touch_pipe_clock {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(u_pipe\d+_clock_|pipe_clock_|top_clock_delay|u_pipe\d+_clock_delay)} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

proc add_delay {load_pins prefix parasitics} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set load [$block findInst [get_full_name [get_cells -of_objects [lindex $load_pins 0]]]]
    set box [$load getBBox]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    set buffer [insert_buffer -load_pins $load_pins -buffer_cell $::clock_trunk_buffer \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $prefix -net_name ${prefix}_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    $load setDoNotTouch $kept
    update_parasitics $parasitics
}

# Parasitics after an edit: estimates again, or none where the extracted ones stand and the
# timer estimates only the new nets.
proc update_parasitics {parasitics} {
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
}

# Buffers of the trunk's kind go ahead of the top's tree where the partitions' registers come
# later than the top's flops, and at the start of a partition's branch where they come earlier,
# until each partition lies within half a buffer of the top's mean plus clock_pipe_offset. The
# top's tree starts at the loads of the core clock port other than the pipe clock gate.
proc balance_pipe_clock {parasitics} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm core_clk] getNet]
    set top_pins {}
    foreach iterm [$port_net getITerms] {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend top_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set flops [top_flops]
    update_parasitics $parasitics
    set step 15.0
    for {set round 0} {$round < 24} {incr round} {
        set lead [expr {[tcl::mathfunc::max {*}[lmap name [pipe_names] {partition_arrival $name}]] -
            [late_arrival $flops] - $::clock_pipe_offset}]
        if {$lead < $step / 2} {
            break
        }
        puts [format "clock balance: partitions lead the top by %.1f ps, a buffer ahead of the top's tree" $lead]
        set before [late_arrival $flops]
        add_delay $top_pins top_clock_delay $parasitics
        set top_pins [get_pins -of_objects [get_nets -of_objects [lindex $top_pins 0]] -filter "direction == input"]
        set step [expr {max(5.0, [late_arrival $flops] - $before)}]
    }
    foreach name [pipe_names] {
        set step 15.0
        for {set round 0} {$round < 24} {incr round} {
            set lag [expr {[late_arrival $flops] + $::clock_pipe_offset - [partition_arrival $name]}]
            if {$lag < $step / 2} {
                break
            }
            puts [format "clock balance: %s lags the top by %.1f ps, a buffer ahead of its branch" $name $lag]
            set before [partition_arrival $name]
            add_delay [get_pins ${name}_clock_0/A] ${name}_clock_delay $parasitics
            set step [expr {max(5.0, [partition_arrival $name] - $before)}]
        }
    }
}

proc report_pipe_clock {channel} {
    set flops [top_flops]
    puts $channel [format "top flops %d arrival %.1f ps, delay buffers %d" [llength $flops] [late_arrival $flops] \
        [llength [get_cells -quiet top_clock_delay*]]]
    foreach name [pipe_names] {
        puts $channel [format "%s pin %.1f ps, registers %.1f ps, delay buffers %d" $name [late_arrival [get_pins $name/clk]] \
            [partition_arrival $name] [llength [get_cells -quiet ${name}_clock_delay*]]]
    }
}

# clock gates whose enable comes from a partition's output through its clamp and buffers, each
# with the name of that partition
proc boundary_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [[$inst findITerm ENA] getNet]
        if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$enable getFirstOutput] getInst]
        while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
                break
            }
            set driver [[$input getFirstOutput] getInst]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq "sink_pipe"} {
                        dict set gates $inst [[$other getInst] getName]
                    }
                }
            }
        }
    }
    return $gates
}

# Mean clock arrival at a partition's registers at the fast corner, early-derated like the pin,
# where both corners are loaded.
proc partition_arrival_fast {name} {
    set file [open [file join $::env(PIPE_VIEWS) sink_pipe_fast.insertion]]
    set line [gets $file]
    close $file
    if {![regexp {^mean_insertion_ps ([0-9.]+)} $line -> insertion]} {
        error "sink_pipe_fast.insertion: no mean insertion delay"
    }
    expr {[early_arrival [get_pins $name/clk]] + 0.95 * $insertion}
}

# early rising arrival, which is the fast corner's where both corners are loaded
proc early_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $early] && abs($early) < 1e6} {
            set sum [expr {$sum + $early}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at [llength $pins] pins"
    }
    expr {$sum / $count}
}

# A gate that samples an enable from a partition gets the stronger master, whose clock-to-output
# delay is its whole branch: about 19 ps against 27 for an ICGx1 at the slow corner with its 1 to
# 7 registers, so that the gate's pin and its registers lie closer to the launching partition's.
proc size_boundary_clock_gates {master} {
    set library_master [[ord::get_db] findMaster $master]
    set sized 0
    dict for {gate pipe} [boundary_clock_gates] {
        if {[[$gate getMaster] getName] ne $master} {
            $gate swapMaster $library_master
            incr sized
        }
    }
    return $sized
}

# A clock gate that takes its enable from a partition samples it at its clock pin, and its
# registers capture that partition's report data a gate delay later. Both count against the
# launching partition's registers in the clock-offset bound, at the slow and at the fast corner,
# and the top's tree to the gate speeds up less from the slow to the fast corner than the pipe
# clock's trunk and the partitions' trees. Buffers ahead of such a gate move its pin and its
# registers later by the same amount, and one is added while the window from the earliest offset
# (the pin's, at either corner) to the latest (the registers', at either corner) lies more than
# half a buffer below zero. Offsets are taken from nominal arrivals: late ones at the slow corner
# less their 5% derate, early ones at the fast corner with theirs added back.
proc boundary_offsets {clock registers pipe} {
    set launch_slow [expr {[partition_arrival $pipe] / 1.05}]
    set launch_fast [expr {[partition_arrival_fast $pipe] / 0.95}]
    set pin_slow [expr {[late_arrival $clock] / 1.05 - $launch_slow}]
    set pin_fast [expr {[early_arrival $clock] / 0.95 - $launch_fast}]
    set registers_slow [expr {[late_arrival $registers] / 1.05 - $launch_slow}]
    set registers_fast [expr {[early_arrival $registers] / 0.95 - $launch_fast}]
    list [expr {min($pin_slow, $pin_fast)}] [expr {max($registers_slow, $registers_fast)}]
}

proc centre_boundary_clock_gates {parasitics master} {
    set centred 0
    dict for {gate pipe} [boundary_clock_gates] {
        set name [$gate getName]
        regsub -all {[][\\.]+} $name _ plain
        set clock [get_pins $name/CLK]
        set registers [lmap iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set step 15.0
        for {set round 0} {$round < 4} {incr round} {
            lassign [boundary_offsets $clock $registers $pipe] earliest latest
            if {$earliest + $latest > -$step} {
                break
            }
            set arrival [late_arrival $clock]
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            set buffer [insert_buffer -load_pins $clock -buffer_cell $master -buffer_name ${plain}_delay \
                -net_name ${plain}_delay_net]
            [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
            $gate setDoNotTouch $kept
            update_parasitics $parasitics
            set step [expr {max(5.0, [late_arrival $clock] - $arrival)}]
            incr centred
        }
    }
    return $centred
}

# offsets of the boundary gates' pins and registers from their partitions, slow and fast (ps)
proc report_boundary_clock_gates {channel} {
    set earliest 1e9
    set latest -1e9
    dict for {gate pipe} [boundary_clock_gates] {
        set name [$gate getName]
        set registers [lmap iterm [gated_sinks [[$gate findITerm GCLK] getNet]] {
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        lassign [boundary_offsets [get_pins $name/CLK] $registers $pipe] low high
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
    }
    puts $channel [format "boundary clock gates: pins from %.1f ps, registers to %.1f ps of their partitions" \
        $earliest $latest]
}

# partition pins that a net reaches through buffers and inverters, as pairs of partition and pin
proc net_partition_pins {net depth} {
    if {$depth > 6} {
        return {}
    }
    set targets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$name eq "sink_pipe"} {
            lappend targets [list [$inst getName] [[$iterm getMTerm] getName]]
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend targets {*}[net_partition_pins $output [expr {$depth + 1}]]
            }
        }
    }
    return $targets
}

# partition pins that a register's outputs reach, as pairs of partition and pin
proc launch_partition_pins {inst} {
    set targets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend targets {*}[net_partition_pins [$iterm getNet] 0]
        }
    }
    return $targets
}

# Clock gates with registers that launch into a partition, each with a list of triples: the clock
# pin of such a register, and a partition and pin that it reaches, one for every partition pin
# (a threshold register reaches all four partitions). A gate that also drives a macro or a
# partition's clock pin is left out, and one that also samples an enable from a partition stops
# the flow, since the two rules would each ignore the other's end of the window.
proc launch_clock_gates {} {
    set gates {}
    set boundary [boundary_clock_gates]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set launches {}
        foreach iterm [gated_sinks $net] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set launches {}
                break
            }
            foreach target [launch_partition_pins [$iterm getInst]] {
                lappend launches [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}$target]
            }
        }
        if {[llength $launches]} {
            if {[dict exists $boundary $inst]} {
                error "clock gate [$inst getName] both launches into a partition and samples an enable from one"
            }
            dict set gates $inst $launches
        }
    }
    return $gates
}

# buffers of the clock tree between a gate's output net and its registers; an inverter there stops
# the flow, since taking it out would invert the branch
proc clock_buffers_below {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match INV* $name]} {
            error "inverter [$inst getName] in the branch of a clock gate"
        }
        if {[string match BUF* $name]} {
            lappend buffers $inst {*}[clock_buffers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $buffers
}

# Every clock gate whose registers launch into a partition gets the stronger master and has its
# registers on its own output: the buffers that the tree builder put below it are taken out, so
# that the branch is the gate's own delay. Returns the gates sized and the buffers taken out.
proc flatten_launch_clock_gates {master} {
    set library_master [[ord::get_db] findMaster $master]
    set gates 0
    set removed 0
    dict for {inst launches} [launch_clock_gates] {
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster $library_master
            incr gates
        }
        set net [[$inst findITerm GCLK] getNet]
        set buffers [clock_buffers_below $net]
        if {![llength $buffers]} {
            continue
        }
        foreach iterm [gated_sinks $net] {
            $iterm disconnect
            $iterm connect $net
        }
        set outputs [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
        foreach buffer $buffers {
            odb::dbInst_destroy $buffer
            incr removed
        }
        foreach output $outputs {
            if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    }
    list $gates $removed
}

# mean clock arrival from the clock pin at the registers behind each partition pin, which the
# partition's flow writes with its timing view of each corner
proc partition_pin_arrivals {corner} {
    global partition_pin_cache
    if {![info exists partition_pin_cache($corner)]} {
        set file [open [file join $::env(PIPE_VIEWS) sink_pipe_$corner.pins]]
        set arrivals {}
        foreach line [split [string trim [read $file]] \n] {
            if {![regexp {^(\S+) ([0-9.]+) [0-9]+$} $line -> pin arrival]} {
                error "sink_pipe_$corner.pins: unparsed line '$line'"
            }
            dict set arrivals $pin $arrival
        }
        close $file
        set partition_pin_cache($corner) $arrivals
    }
    return $partition_pin_cache($corner)
}

# Offsets of a launching gate's registers from the registers that capture them, as the
# clock-offset bound counts them (capture less launch), for every partition pin that each register
# reaches, at the slow and the fast corner, on nominal arrivals like boundary_offsets. A
# partition's registers behind a pin count at its clock pin's arrival plus their mean insertion
# delay for that pin. Returns the lowest and the highest.
proc launch_offsets {launches} {
    set slow_pins [partition_pin_arrivals slow]
    set fast_pins [partition_pin_arrivals fast]
    set low 1e9
    set high -1e9
    foreach launch $launches {
        lassign $launch register pipe pin
        if {![dict exists $slow_pins $pin] || ![dict exists $fast_pins $pin]} {
            error "no clock arrival for the registers behind partition pin $pin"
        }
        set clock [get_pins $pipe/clk]
        set capture_slow [expr {[late_arrival $clock] / 1.05 + [dict get $slow_pins $pin]}]
        set capture_fast [expr {[early_arrival $clock] / 0.95 + [dict get $fast_pins $pin]}]
        set register_pin [get_pins $register]
        set slow [expr {$capture_slow - [late_arrival $register_pin] / 1.05}]
        set fast [expr {$capture_fast - [early_arrival $register_pin] / 0.95}]
        set low [expr {min($low, $slow, $fast)}]
        set high [expr {max($high, $slow, $fast)}]
    }
    list $low $high
}

# A buffer goes ahead of a launching gate while the centre of its window of offsets lies more than
# half a buffer above zero (its registers too early), which moves them later at both corners.
proc centre_launch_clock_gates {parasitics master} {
    set centred 0
    dict for {gate launches} [launch_clock_gates] {
        set name [$gate getName]
        regsub -all {[][\\.]+} $name _ plain
        set clock [get_pins $name/CLK]
        set step 15.0
        for {set round 0} {$round < 4} {incr round} {
            lassign [launch_offsets $launches] low high
            if {$low + $high < $step} {
                break
            }
            set arrival [late_arrival $clock]
            set kept [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            set buffer [insert_buffer -load_pins $clock -buffer_cell $master -buffer_name ${plain}_launch_delay \
                -net_name ${plain}_launch_delay_net]
            [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
            $gate setDoNotTouch $kept
            update_parasitics $parasitics
            set step [expr {max(5.0, [late_arrival $clock] - $arrival)}]
            incr centred
        }
    }
    return $centred
}

# offsets of the launching gates' registers from their partitions, slow and fast (ps)
proc report_launch_clock_gates {channel} {
    set low_all 1e9
    set high_all -1e9
    dict for {gate launches} [launch_clock_gates] {
        lassign [launch_offsets $launches] low high
        set low_all [expr {min($low_all, $low)}]
        set high_all [expr {max($high_all, $high)}]
    }
    puts $channel [format "launching clock gates: registers from %.1f to %.1f ps of those that capture them" \
        $low_all $high_all]
}

# clock pins of the registers that the header inputs reach
proc header_capture_clock_pins {} {
    set pins {}
    foreach end [get_fanout -from [get_ports hdr*] -endpoints_only] {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
    }
    if {![llength $pins]} {
        error "no registers behind the header inputs"
    }
    return [lsort -unique $pins]
}
