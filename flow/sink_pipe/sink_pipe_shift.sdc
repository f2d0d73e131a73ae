set_cmd_units -time ps -capacitance fF

# shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift holds the scan enable high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# boundary
set_load 4 [all_outputs]
source [file join [file dirname [info script]] sink_pipe_drive.sdc]

# half the shift cycle on each side, as in the functional mode
set port_budget 5000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# chains
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, which the top keeps clocked during shift
set functional_inputs [get_ports {rst_n pipe_id[*] hdr_* thr_wr_* rpt_credit}]
set_input_delay {*}$outside -max $port_budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {strip_* rpt_valid rpt_data[*] ready idle}]
set_output_delay {*}$outside -max $port_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
