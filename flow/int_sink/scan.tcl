set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_cells.tcl

read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Every flop with a scan twin becomes that twin, but for those listed as excluded, which stay as
# they are and off the chains. A flop with no twin that is not listed stops the step. The new
# cell keeps the old name, so registers still pair with the RTL's. Its SE pin goes to scan_en,
# and SI to a tie until the chains are stitched after placement, one tie for each group of flops
# in name order. The ties are held as they are, since repair would otherwise give every flop a
# tie of its own and stitching removes them all.
set flops {}
set excluded {}
set pattern_hits [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_flop $master]} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set listed 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $plain_name]} {
            dict incr pattern_hits $pattern
            set listed 1
        }
    }
    if {$listed} {
        lappend excluded [list $plain_name [$master getName]]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        error "scan: $plain_name ([$master getName]) has no scan twin and is not listed as excluded"
    }
    lappend flops [list $name $inst $twin]
}
foreach pattern $scan_excluded {
    if {![dict exists $pattern_hits $pattern]} {
        error "scan: the excluded pattern $pattern matches no flop"
    }
}
set flops [lsort -index 0 $flops]

set swapped 0
set ties {}
foreach entry $flops {
    lassign $entry name inst twin
    if {$swapped % $scan_ties_per_cell == 0} {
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

# Clock gates that synthesis added take scan_en as their test enable too, so that shift reaches
# every register.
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

set excluded_list [open $build_dir/scan_excluded.txt w]
puts $excluded_list "# flop master"
foreach entry [lsort -index 0 $excluded] {
    puts $excluded_list [join $entry " "]
}
close $excluded_list
puts "scan: $swapped flops swapped, [llength $excluded] kept off the chains, $gates clock gates moved to\
    scan_en, chains not stitched"

global_connect

write_db $build_dir/2_2_scan.odb
write_def $build_dir/2_2_scan.def
