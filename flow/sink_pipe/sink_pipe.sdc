set_cmd_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The partition's timing views are written without the input driver, which would otherwise be
# counted into every arc of the view and again by the top.
if {![info exists ::partition_view]} {
    source [file join [file dirname [info script]] sink_pipe_drive.sdc]
}

# Every port of the partition meets a register on both sides, one in the top and one in here, so a
# boundary path is one cycle of 941 ps less 28 ps of setup uncertainty. The top's side holds the
# clock-to-output of its register (about 60 ps at the slow corner), the clamp gate on outputs, and
# wires of up to 200 um on M7 with repeaters, which for the header buses of the far pipes cross a
# neighbouring partition. This side needs only the port buffer and the wire to its first or last
# register. Each side therefore gets about half the cycle, 470 ps, and the top is held to the rest.
set port_budget 470

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# header stream from the fan-out
set header_ports [get_ports {hdr_valid hdr_start hdr_end hdr_empty[*] hdr_data[*] hdr_flow[*] hdr_port[*]}]
set_input_delay {*}$outside -max $port_budget $header_ports
set_input_delay {*}$outside -min 0 $header_ports

# threshold writes from the top's table
set threshold_ports [get_ports {thr_wr_valid thr_wr_addr[*] thr_wr_data[*]}]
set_input_delay {*}$outside -max $port_budget $threshold_ports
set_input_delay {*}$outside -min 0 $threshold_ports

# strip lengths to the rewrite path
set strip_ports [get_ports {strip_valid strip_len[*]}]
set_output_delay {*}$outside -max $port_budget $strip_ports
set_output_delay {*}$outside -min 0 $strip_ports

# reports to the merge, credits back
set_output_delay {*}$outside -max $port_budget [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -max $port_budget [get_ports rpt_credit]
set_input_delay {*}$outside -min 0 [get_ports rpt_credit]

# power sequencer: reset, number, status
set sequencer_inputs [get_ports {rst_n pipe_id[*]}]
set_input_delay {*}$outside -max $port_budget $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {ready idle}]
set_output_delay {*}$outside -min 0 [get_ports {ready idle}]

# Scan is timed at the core clock here and scan_en has no case analysis, so the flow also repairs
# the shift paths for hold. The shift mode holds scan_en high.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
