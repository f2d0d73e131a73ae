# Release 2.1 of the top: the configuration decoder's arbiter kept in one place. Its age matrix
# (older), pending flags and round-robin pointer take the taps of all four streams in the north
# channel and hand the grant to the threshold store in the hub. Left free, the placer put part of it
# in the north channel and part in the middle channel, with the partition u_pipe0 between them: in
# the first layout of release 2.1 the age matrix then crossed the partition twice on unbuffered M7
# wires, and its registers in the two channels were clocked 50 ps apart, which failed setup by
# 22.6 ps. Release 2.0 had most of it in the middle channel, around x = 125 um. The arbiter's
# registers and gates are placed there, in rows next to the partition above, and held (FIRM)
# through global placement, which gathers their logic around them. A region did not serve: the
# placer keeps every other cell out of it, and the channel around it overflowed global routing
# (trials 2 and 4 of *int_sink release 2.1, layout 1*).
set flow_dir [file join [file dirname [info script]] .. int_sink]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/settings.tcl

read_db $build_dir/2_2_1_scan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_cfg_decoder\.(older\[\d+\]|pending\[\d+\]|last\[\d+\])\$} $name]} {
        lappend members $inst
    }
}
if {[llength $members] != 22} {
    error "arbiter: [llength $members] registers found, where the age matrix, pending flags and pointer have 22"
}

# Their clock gates. Four of them also gate five registers each of the pending ports, which stay
# with the taps in the north channel, so that a gate beside the arbiter put those at the end of a
# long branch, 170 ps after the rest at the fast corner (trial 3). Each such gate is cloned for the
# arbiter's registers alone, as the clock tree stage clones the top's larger gates.
set gates {}
set cloned 0
foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate [$driver getInst]
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $gate && [lsearch -exact $members [$iterm getInst]] < 0} {
            incr others
        }
    }
    if {$others == 0} {
        dict set gates [$gate getName] $gate
        continue
    }
    set clone_name [$gate getName]_arbiter
    set clone [$block findInst $clone_name]
    if {$clone eq "NULL"} {
        set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
        foreach iterm [$gate getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block ${clone_name}_gclk]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        incr cloned
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$clone findITerm GCLK] getNet]
    dict set gates $clone_name $clone
}
global_connect

# the rows nearest the partition above that run past x = 129 um, from x = 115 um, gates first
set north [[[$block findInst u_pipe0] getBBox] yMin]
set site [expr {round(0.054 * $dbu)}]
set start [expr {115 * $dbu / $site * $site}]
set row_limit [expr {$start + 14 * $dbu}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $north && [$box xMin] <= $start && [$box xMax] >= $row_limit} {
        lappend rows [list [$box yMin] [$row getOrient]]
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]

# the taps already in those rows, which the cells step over
set taps {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        if {[$box xMax] > $start && [$box xMin] < $row_limit} {
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
proc free_x {x width y taps} {
    if {[dict exists $taps $y]} {
        foreach span [dict get $taps $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
            }
        }
    }
    return $x
}

set used 0
set x $start
foreach inst [concat [dict values $gates] $members] {
    set width [[$inst getMaster] getWidth]
    set x [free_x $x $width [lindex $rows $used 0] $taps]
    if {$x + $width > $row_limit} {
        incr used
        set x [free_x $start $width [lindex $rows $used 0] $taps]
    }
    lassign [lindex $rows $used] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $width
}
set row [expr {$used + 1}]
puts "arbiter: [llength $members] registers and [dict size $gates] clock gates placed in $row rows of the middle channel, $cloned gates cloned"

write_db $build_dir/2_2_scan.odb
