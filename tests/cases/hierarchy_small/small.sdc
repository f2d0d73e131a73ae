set_cmd_units -time ps -capacitance fF

create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_input_delay -clock core_clk 100 [get_ports in_data]
set_output_delay -clock core_clk 100 [get_ports {out0 out1}]
set_load 4 [all_outputs]
