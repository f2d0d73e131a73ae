source [file join [file dirname [info script]] .. common scan_cells.tcl]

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
