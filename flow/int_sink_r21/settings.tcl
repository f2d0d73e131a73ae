# Release 2.1 of the top: release 2.0's settings (flow/int_sink_r2/settings.tcl), which every step
# reads after flow/int_sink/settings.tcl through TOP_SETTINGS.
source [file join [file dirname [info script]] .. int_sink_r2 settings.tcl]
