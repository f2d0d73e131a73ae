set_cmd_units -time ps -capacitance fF

# shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Shift holds test_mode and scan_en high: the clamps are open, every clock gate passes its clock
# and the flops take their scan inputs. The tester keeps both resets released while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n mgmt_rst_n}]

source [file join [file dirname [info script]] int_sink_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# tester budget, a fifth of the shift cycle
set tester_budget 2000

# chains 0 to 9 on the core clock, chain 10 on the management clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $tester_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_outside -max $tester_budget [get_ports {scan_in[10]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$mgmt_outside -max $tester_budget [get_ports {scan_out[10]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[10]}]

# functional ports, which stay clocked during shift
set core_inputs [get_ports {hdr*}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {strip*}]
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set mgmt_inputs [get_ports {rpt_tready pwr_off_req}]
set_input_delay {*}$mgmt_outside -max $tester_budget $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set mgmt_outputs [get_ports {rpt_tvalid rpt_tdata[*] pwr_off_ack}]
set_output_delay {*}$mgmt_outside -max $tester_budget $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

source [file join [file dirname [info script]] int_sink_crossings.sdc]
