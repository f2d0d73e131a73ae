set_cmd_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# management clock, asynchronous to the core clock
create_clock -name mgmt_clk -period 1250 [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Functional use holds test_mode and scan_en low: the clamps follow the power sequencer, the
# reset synchronizers drive the logic and the clock gates follow their enables. The scan inputs
# of the flops keep their checks, so the shift paths are still repaired for hold.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] int_sink_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# header streams
set header_ports [get_ports {hdr*}]
set_input_delay {*}$core_outside -max 420 $header_ports
set_input_delay {*}$core_outside -min 0 $header_ports

# strip lengths
set strip_ports [get_ports {strip*}]
set_output_delay {*}$core_outside -max 470 $strip_ports
set_output_delay {*}$core_outside -min 0 $strip_ports

# report stream
set_output_delay {*}$mgmt_outside -max 550 [get_ports {rpt_tvalid rpt_tdata[*]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {rpt_tvalid rpt_tdata[*]}]
set_input_delay {*}$mgmt_outside -max 550 [get_ports rpt_tready]
set_input_delay {*}$mgmt_outside -min 0 [get_ports rpt_tready]

# Power control. pwr_off_req is sampled by a management register ahead of its synchronizer into
# the core domain, and pwr_off_ack leaves from the last stage of a management synchronizer, so
# both are plain management-clock ports here; the crossings behind them are bounded below.
set_input_delay {*}$mgmt_outside -max 550 [get_ports pwr_off_req]
set_input_delay {*}$mgmt_outside -min 0 [get_ports pwr_off_req]
set_output_delay {*}$mgmt_outside -max 550 [get_ports pwr_off_ack]
set_output_delay {*}$mgmt_outside -min 0 [get_ports pwr_off_ack]

# The partitions' chains pass through the top without a register, so their ports are timed here
# too, with a tester budget of 200 ps. Chains 8 and 9 belong to the core domain and chain 10 to the
# management domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 200 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_outside -max 200 [get_ports {scan_in[10]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$mgmt_outside -max 200 [get_ports {scan_out[10]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[10]}]

# Resets assert asynchronously and are released through two-stage synchronizers in each domain
# that they reach, so only the wire to those stages is bounded, to one period of the faster clock.
set reset_ports [get_ports {core_rst_n mgmt_rst_n}]
set reset_stages [get_pins {u_*_reset_sync.u_stage*/RESETN}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

source [file join [file dirname [info script]] int_sink_crossings.sdc]
