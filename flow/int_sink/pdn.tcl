# Supplies. The partitions' own VDD pin is the switched rail, so their rule comes first.
set pipe_names [lmap inst [instances_of sink_pipe] {$inst getName}]
add_global_connection -net VDD_SW -inst_pattern "^([join $pipe_names |])\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Top grid: rails and M5 to M7 straps on VDD and VSS for the top's own cells, which the
# blockages keep off the partitions. M7 straps stand 10.8 um apart, since M7 also carries the
# header buses of u_pipe2 and u_pipe3 over the upper partitions.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# The V6 arrays get a cut pitch, since the default ones break the kit's rules at sign-off.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Partitions: M7 straps over each one take VDD_SW and VSS from M8 down to its M6 pins. No other
# grid has VDD_SW below M8, so the switched rail comes down only over the partitions, and the
# top grid's VDD only outside them.
define_pdn_grid -name partitions -macro -cells sink_pipe -voltage_domains CORE -halo 0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: M4 pins under the top's M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_128x64 fakeregfile_128x64} -voltage_domains CORE -halo 1
add_pdn_connect -grid memories -layers {M4 M5}

# first pass, M1 to M7
pdngen

# Ground jumpers. The outermost rails are VSS and lie on the die's north and south edges, where
# pins on M5 keep the VSS straps from them, so that the straps end on the next VSS rail, two rows
# in. Under the header pins the top row's cells then reached the grid only through up to 65 um of
# rail. Where a strap stops short, a one-track M3 jumper runs from its V2 array on the next rail
# to a single V2 on the edge rail.
set ground [$block findNet VSS]
set rail_ys {}
foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
            lappend rail_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set rail_ys [lsort -integer -unique $rail_ys]
set m3 [$tech findLayer M3]
set m3_tracks [[$block findTrackGrid $m3] getGridX]
set m3_width [$m3 getWidth]
set single_via [$tech findVia VIA23]
foreach shape [$single_via getBoxes] {
    if {[$shape getTechLayer] eq $m3} {
        set landing [$shape yMax]
    }
}
set jumper_wire [odb::dbSWire_create $ground ROUTED]
set jumpers 0
foreach {edge_rail inner_rail} [list [lindex $rail_ys end] [lindex $rail_ys end-1] [lindex $rail_ys 0] [lindex $rail_ys 1]] {
    set edge_vias {}
    foreach swire [$ground getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box yCenter] == $edge_rail} {
                lappend edge_vias [$box xCenter]
            }
        }
    }
    foreach swire [$ground getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yCenter] != $inner_rail || [$box xCenter] in $edge_vias} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
            set x [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} [$box xCenter]] $m3_tracks] 0]
            odb::dbSBox_create $jumper_wire $single_via $x $edge_rail [$box getWireShapeType]
            odb::dbSBox_create $jumper_wire $m3 [expr {$x - $m3_width / 2}] [expr {min($edge_rail, $inner_rail) - $landing}] \
                [expr {$x + $m3_width / 2}] [expr {max($edge_rail, $inner_rail) + $landing}] [$box getWireShapeType]
            incr jumpers
        }
    }
}
puts "pdn: $jumpers ground jumpers at the die's edges"

# Upper grid. M8 and M9 carry two nets in each region, VDD_SW and VSS over the partitions and
# VDD and VSS over the hub and the channels, which no pdngen core grid can draw. The straps are
# drawn here, and a second pdngen pass only joins them to M7 and to each other. Each region is
# filled with straps of at most 2 um at the 1 um spacing that the kit asks between wide straps,
# every second one VSS. A VSS strap runs on across region edges, so the ground stays one piece of
# metal. A power strap changes net at a partition edge, 1 um from its neighbour's end.
set strap_space $dbu
set strap_limit [expr {2 * $dbu}]
set pipe_boxes [lmap inst $pipes {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Bands between the partitions' edges. An edge within a strap pitch of another or of the die's
# edge is dropped, so that no band is too narrow for a strap.
proc band_edges {edges low high} {
    set kept [list $low]
    foreach edge [lsort -integer -unique $edges] {
        if {$edge - [lindex $kept end] >= $::strap_limit + $::strap_space && $high - $edge >= $::strap_limit + $::strap_space} {
            lappend kept $edge
        }
    }
    lappend kept $high
}

# straps of one band, as {from to} across it
proc band_straps {low high} {
    set count [expr {int(ceil(double($high - $low) / ($::strap_limit + $::strap_space)))}]
    set pitch [expr {($high - $low) / $count}]
    set straps {}
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$low + $::strap_space / 2 + $index * $pitch}]
        lappend straps [list $from [expr {$from + $pitch - $::strap_space}]]
    }
    return $straps
}

# net of a power strap at a point: none in the notch
proc power_net {x y} {
    if {$x > $::notch_x && $y > $::notch_y} {
        return ""
    }
    foreach box $::pipe_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return VDD_SW
        }
    }
    return VDD
}

# Pieces of one strap along its bands, {net from to}. A link strap stays on VDD_SW across a
# channel between two partitions, so that the switched rail is one piece of metal too.
# Neighbouring bands of one net make one piece; where the net changes or the notch begins, each
# end stands back half the spacing.
proc strap_pieces {bands ground link across} {
    set nets {}
    foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
        set middle [expr {($low + $high) / 2}]
        if {$::strap_axis eq "x"} {
            set net [power_net $middle $across]
        } else {
            set net [power_net $across $middle]
        }
        lappend nets [expr {$ground && $net ne "" ? "VSS" : $net}]
    }
    if {$link} {
        for {set index 1} {$index < [llength $nets] - 1} {incr index} {
            if {[lindex $nets $index] eq "VDD" && [lindex $nets $index-1] eq "VDD_SW" && [lindex $nets $index+1] eq "VDD_SW"} {
                lset nets $index VDD_SW
            }
        }
    }
    set pieces {}
    foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] net $nets {
        if {[llength $pieces] && [lindex $pieces end 0] eq $net} {
            lset pieces end 2 $high
        } else {
            lappend pieces [list $net $low $high]
        }
    }
    set trimmed {}
    foreach piece $pieces index [lsearch -all $pieces *] {
        lassign $piece net from to
        if {$net eq ""} continue
        if {$index > 0} {
            incr from [expr {$::strap_space / 2}]
        }
        if {$index < [llength $pieces] - 1} {
            incr to [expr {-$::strap_space / 2}]
        }
        lappend trimmed [list $net $from $to]
    }
    return $trimmed
}

set x_bands [band_edges [concat {*}[lmap box $pipe_boxes {list [lindex $box 0] [lindex $box 2]}]] 0 $die_width]
set y_bands [band_edges [concat {*}[lmap box $pipe_boxes {list [lindex $box 1] [lindex $box 3]}]] 0 $die_height]
set upper_wires [dict create]
foreach net_name {VDD VDD_SW VSS} {
    dict set upper_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}

# A channel between two partitions carries the VDD of its bump sites to the middle channel's
# cells, which no site can reach closer, so only its second strap is VSS. Its cells take VSS from
# the crossing layer's straps.
proc between_partitions {low high} {
    set after 0
    set before 0
    foreach box $::pipe_boxes {
        lassign $box x0 y0 x1 y1
        if {$::strap_axis eq "x"} {
            set after [expr {$after || $y1 == $low}]
            set before [expr {$before || $y0 == $high}]
        } else {
            set after [expr {$after || $x1 == $low}]
            set before [expr {$before || $x0 == $high}]
        }
    }
    expr {$after && $before}
}

# M8 across the rows of bands, M9 up the columns
foreach layer_name {M8 M9} strap_axis {x y} bands [list $y_bands $x_bands] along [list $x_bands $y_bands] {
    set layer [$tech findLayer $layer_name]
    foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
        set straps [band_straps $low $high]
        set link [expr {2 * round(([llength $straps] - 1) / 4.0)}]
        set channel [between_partitions $low $high]
        foreach strap $straps index [lsearch -all $straps *] {
            lassign $strap from to
            set middle [expr {($from + $to) / 2}]
            set ground [expr {$channel ? $index == 1 : $index % 2}]
            foreach piece [strap_pieces $along $ground [expr {$index == $link}] $middle] {
                lassign $piece net start end
                if {$strap_axis eq "x"} {
                    odb::dbSBox_create [dict get $upper_wires $net] $layer $start $from $end $to STRIPE
                } else {
                    odb::dbSBox_create [dict get $upper_wires $net] $layer $from $start $to $end STRIPE
                }
            }
        }
    }
}

# V7 and V8 arrays; the V8 cut pitch keeps the arrays within the kit's rules at sign-off
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen -skip_trim
