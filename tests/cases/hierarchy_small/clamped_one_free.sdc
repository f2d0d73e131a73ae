set_cmd_units -time ps -capacitance fF

# Only the clamp of u_part0 is held closed, so data from u_part1 reaches capture1 through an open
# clamp. The flat timing check must reject this in a mode that expects every clamp closed.
set_case_analysis 0 [get_pins clamp0/B]

source [file join [file dirname [info script]] small.sdc]
