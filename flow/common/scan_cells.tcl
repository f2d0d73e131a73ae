# Scan twin of each flop that synthesis may use. The kit's scan flops have only QN, as the plain
# ones do, so a swap keeps the polarity.
set ::scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

proc scan_twin {master_name} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
        return ""
    }
    if {![dict exists $::scan_twins $base]} {
        return ""
    }
    return [dict get $::scan_twins $base]$flavor
}
