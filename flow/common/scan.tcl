# Each {name inst twin} of the list, in its order, becomes its scan twin, and the count is returned.
# The new cell keeps the old name, so registers still pair with the RTL's. Its SE pin goes to
# scan_en, and SI to a tie until the chains are stitched after placement, one tie for each group
# of flops. The ties are held as they are, since repair would otherwise give every flop a tie of
# its own and stitching removes them all.
proc swap_scan_flops {flops} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set swapped 0
    set ties {}
    foreach entry $flops {
        lassign $entry name inst twin
        if {$swapped % $::scan_ties_per_cell == 0} {
            set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
            set tie_net [odb::dbNet_create $block scan_tie_$swapped]
            [$tie findITerm L] connect $tie_net
            lappend ties $tie $tie_net
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename ${name}.plain
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect $tie_net
        odb::dbInst_destroy $inst
        incr swapped
    }
    foreach object $ties {
        $object setDoNotTouch 1
    }
    return $swapped
}

# Clock gates that synthesis added take scan_en as their test enable too, so that shift reaches
# every register. The count of gates moved is returned.
proc connect_clock_gates_to_scan_enable {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net ne "NULL" && $net eq $scan_enable} {
            continue
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
    }
    return $gates
}
