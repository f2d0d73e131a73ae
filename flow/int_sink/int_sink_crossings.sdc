# Every path between the clocks enters one of the synchronizers below. Each is bounded to one
# period of the faster clock, 941 ps, with its clock latencies left out, and has no hold check.

# Gray pointers of the report FIFO. A pointer moves one step at a time, so keeping every bit
# within one period lets the far side see either the old or the new value.
set write_gray [get_cells u_rpt_fifo.write_gray*]
set write_gray_sync [get_pins u_rpt_fifo.u_write_gray_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# read pointer into the write side, bounded the same way
set read_gray [get_cells u_rpt_fifo.read_gray*]
set read_gray_sync [get_pins u_rpt_fifo.u_read_gray_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# Power handshake. Request and acknowledge are levels that hold until the other side answers.
set request [get_cells u_pwr_seq.request_mgmt*]
set request_sync [get_pins u_pwr_seq.u_request_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# acknowledge back to the management side, bounded the same way
set acknowledge [get_cells u_pwr_seq.off_acknowledge*]
set acknowledge_sync [get_pins u_pwr_seq.u_acknowledge_sync.stage1*/D]
set_max_delay 941 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
