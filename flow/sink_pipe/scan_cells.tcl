source [file join [file dirname [info script]] .. common scan_cells.tcl]

proc is_synchronizer {inst_name} {
    foreach pattern $::synchronizer_patterns {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}
