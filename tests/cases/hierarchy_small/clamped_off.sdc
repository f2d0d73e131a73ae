set_cmd_units -time ps -capacitance fF

# Both partitions are off, with their clamps closed.
set_case_analysis 0 [get_pins {clamp0/B clamp1/B}]

source [file join [file dirname [info script]] small.sdc]
