set_cmd_units -time ps -capacitance fF

# The pipes are off: the sequencer has closed the clamps and test_mode is low, so the enable pin of
# every clamp gate is 0 and nothing from the partitions reaches the top's logic. Case analysis on
# those pins stands for that state, as the register behind them holds it.
set_case_analysis 0 [get_pins {g_clamp*.u_pipe_clamp.u_clamp.g_bit*.u_and/B}]

source [file join [file dirname [info script]] int_sink.sdc]
