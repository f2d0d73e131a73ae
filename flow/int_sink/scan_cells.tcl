# Scan twin of each flop that synthesis may use. The kit's scan flops have only QN, as the plain
# ones do, so a swap keeps the polarity.
set scan_twins {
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

proc is_flop {master} {
    regexp {^(DFF|SDF)} [$master getName]
}

# patterns of the flops that stay off the chains
set scan_excluded {}
set excluded_file [open $scan_excluded_file]
foreach line [split [read $excluded_file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend scan_excluded $line
    }
}
close $excluded_file

proc is_excluded {inst_name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}
