include = "signoff/int_sink.limits.toml"
design = "design.json"

# the partition's hand-off views; CI points this at an empty folder, since it builds no views
[vars]
pipe_views = "build/sink_pipe/views"

[files]
synth = "build/int_sink/1_synth.v"
def = "build/int_sink/6_final.def"
gds = "build/int_sink/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/int_sink/int_sink.sdc"]

[[mode]]
name = "pipes_off"
sdc = ["flow/int_sink/int_sink_pipes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/int_sink/int_sink_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The partition's drc and lvs come from its own whole run on the same GDS.
[[macro]]
name = "sink_pipe"
lef = "$pipe_views/sink_pipe.lef"
gds = "build/sink_pipe/6_final.gds"
report = "build/signoff_pipe_full/report.json"
lib = { slow = "$pipe_views/sink_pipe_slow.lib", typical = "$pipe_views/sink_pipe_typical.lib", fast = "$pipe_views/sink_pipe_fast.lib" }

# test ports in the functional modes: held by case analysis, budgeted like the core ports
[[timing.port]]
name = "scan_*"
modes = ["func", "pipes_off"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test_mode
[[timing.port]]
name = "*"
modes = ["func", "pipes_off"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Crossings. Every path between the two clocks, and every path of a reset port, enters one of
# the synchronizers below; the constraints bound each to 941 ps.
[[crossing]]
scheme = "synchroniser"
from = ["u_rpt_fifo.write_gray", "u_rpt_fifo.read_gray"]
reason = "Gray pointers of the report FIFO: one bit changes per step, each bit enters a two-stage synchronizer without reset on the other clock, and the data words are read from the memory only behind the synchronized pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pwr_seq.request_mgmt"]
reason = "power request: pwr_off_req is registered on mgmt_clk and is a level held until the acknowledge answers, taken into core_clk by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pwr_seq.off_acknowledge"]
reason = "power acknowledge: a level of the sequencer held through every off and power-up state, taken into mgmt_clk by a two-stage synchronizer that drives pwr_off_ack"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func", "pipes_off"]
reason = "resets from outside pins, asserted asynchronously and released through two-stage reset synchronizers on each clock that they reach; the FIFO's two synchronizers take the AND of both resets, so that either one empties both sides"

# The reset synchronizers pass the reset pins straight to the logic while test_mode is high. The
# shift mode, the only one that holds it high, is not searched for crossings, since it only
# shifts the chains, so it takes no entry of its own.

# Feed points, as the bump plan (flow/int_sink/bumps.csv) gives them: on each M9 strap of the
# net under each bump, every 2 um along the 16 um of strap that the pad covers.
[power]
sources.VDD = [["M9", 58.600, 66.000], ["M9", 58.600, 68.000], ["M9", 58.600, 70.000], ["M9", 58.600, 72.000], ["M9", 58.600, 74.000], ["M9", 58.600, 76.000], ["M9", 58.600, 78.000], ["M9", 58.600, 80.000], ["M9", 58.600, 82.000], ["M9", 49.000, 66.000], ["M9", 49.000, 68.000], ["M9", 49.000, 70.000], ["M9", 49.000, 72.000], ["M9", 49.000, 74.000], ["M9", 49.000, 76.000], ["M9", 49.000, 78.000], ["M9", 49.000, 80.000], ["M9", 49.000, 82.000], ["M9", 106.600, 216.000], ["M9", 106.600, 218.000], ["M9", 106.600, 220.000], ["M9", 106.600, 222.000], ["M9", 106.600, 224.000], ["M9", 106.600, 226.000], ["M9", 106.600, 228.000], ["M9", 106.600, 230.000], ["M9", 106.600, 232.000], ["M9", 97.000, 216.000], ["M9", 97.000, 218.000], ["M9", 97.000, 220.000], ["M9", 97.000, 222.000], ["M9", 97.000, 224.000], ["M9", 97.000, 226.000], ["M9", 97.000, 228.000], ["M9", 97.000, 230.000], ["M9", 97.000, 232.000], ["M9", 202.600, 116.000], ["M9", 202.600, 118.000], ["M9", 202.600, 120.000], ["M9", 202.600, 122.000], ["M9", 202.600, 124.000], ["M9", 202.600, 126.000], ["M9", 202.600, 128.000], ["M9", 202.600, 130.000], ["M9", 202.600, 132.000], ["M9", 202.600, 216.000], ["M9", 202.600, 218.000], ["M9", 202.600, 220.000], ["M9", 202.600, 222.000], ["M9", 202.600, 224.000], ["M9", 202.600, 226.000], ["M9", 202.600, 228.000], ["M9", 202.600, 230.000], ["M9", 202.600, 232.000], ["M9", 308.200, 216.000], ["M9", 308.200, 218.000], ["M9", 308.200, 220.000], ["M9", 308.200, 222.000], ["M9", 308.200, 224.000], ["M9", 308.200, 226.000], ["M9", 308.200, 228.000], ["M9", 308.200, 230.000], ["M9", 308.200, 232.000], ["M9", 298.600, 216.000], ["M9", 298.600, 218.000], ["M9", 298.600, 220.000], ["M9", 298.600, 222.000], ["M9", 298.600, 224.000], ["M9", 298.600, 226.000], ["M9", 298.600, 228.000], ["M9", 298.600, 230.000], ["M9", 298.600, 232.000]]
sources.VDD_SW = [["M9", 55.400, 166.000], ["M9", 55.400, 168.000], ["M9", 55.400, 170.000], ["M9", 55.400, 172.000], ["M9", 55.400, 174.000], ["M9", 55.400, 176.000], ["M9", 55.400, 178.000], ["M9", 55.400, 180.000], ["M9", 55.400, 182.000], ["M9", 45.800, 166.000], ["M9", 45.800, 168.000], ["M9", 45.800, 170.000], ["M9", 45.800, 172.000], ["M9", 45.800, 174.000], ["M9", 45.800, 176.000], ["M9", 45.800, 178.000], ["M9", 45.800, 180.000], ["M9", 45.800, 182.000], ["M9", 103.400, 16.000], ["M9", 103.400, 18.000], ["M9", 103.400, 20.000], ["M9", 103.400, 22.000], ["M9", 103.400, 24.000], ["M9", 103.400, 26.000], ["M9", 103.400, 28.000], ["M9", 103.400, 30.000], ["M9", 103.400, 32.000], ["M9", 103.400, 116.000], ["M9", 103.400, 118.000], ["M9", 103.400, 120.000], ["M9", 103.400, 122.000], ["M9", 103.400, 124.000], ["M9", 103.400, 126.000], ["M9", 103.400, 128.000], ["M9", 103.400, 130.000], ["M9", 103.400, 132.000], ["M9", 151.400, 66.000], ["M9", 151.400, 68.000], ["M9", 151.400, 70.000], ["M9", 151.400, 72.000], ["M9", 151.400, 74.000], ["M9", 151.400, 76.000], ["M9", 151.400, 78.000], ["M9", 151.400, 80.000], ["M9", 151.400, 82.000], ["M9", 151.400, 166.000], ["M9", 151.400, 168.000], ["M9", 151.400, 170.000], ["M9", 151.400, 172.000], ["M9", 151.400, 174.000], ["M9", 151.400, 176.000], ["M9", 151.400, 178.000], ["M9", 151.400, 180.000], ["M9", 151.400, 182.000], ["M9", 209.000, 16.000], ["M9", 209.000, 18.000], ["M9", 209.000, 20.000], ["M9", 209.000, 22.000], ["M9", 209.000, 24.000], ["M9", 209.000, 26.000], ["M9", 209.000, 28.000], ["M9", 209.000, 30.000], ["M9", 209.000, 32.000], ["M9", 199.400, 16.000], ["M9", 199.400, 18.000], ["M9", 199.400, 20.000], ["M9", 199.400, 22.000], ["M9", 199.400, 24.000], ["M9", 199.400, 26.000], ["M9", 199.400, 28.000], ["M9", 199.400, 30.000], ["M9", 199.400, 32.000], ["M9", 257.000, 66.000], ["M9", 257.000, 68.000], ["M9", 257.000, 70.000], ["M9", 257.000, 72.000], ["M9", 257.000, 74.000], ["M9", 257.000, 76.000], ["M9", 257.000, 78.000], ["M9", 257.000, 80.000], ["M9", 257.000, 82.000], ["M9", 247.400, 66.000], ["M9", 247.400, 68.000], ["M9", 247.400, 70.000], ["M9", 247.400, 72.000], ["M9", 247.400, 74.000], ["M9", 247.400, 76.000], ["M9", 247.400, 78.000], ["M9", 247.400, 80.000], ["M9", 247.400, 82.000], ["M9", 257.000, 166.000], ["M9", 257.000, 168.000], ["M9", 257.000, 170.000], ["M9", 257.000, 172.000], ["M9", 257.000, 174.000], ["M9", 257.000, 176.000], ["M9", 257.000, 178.000], ["M9", 257.000, 180.000], ["M9", 257.000, 182.000], ["M9", 247.400, 166.000], ["M9", 247.400, 168.000], ["M9", 247.400, 170.000], ["M9", 247.400, 172.000], ["M9", 247.400, 174.000], ["M9", 247.400, 176.000], ["M9", 247.400, 178.000], ["M9", 247.400, 180.000], ["M9", 247.400, 182.000], ["M9", 305.000, 16.000], ["M9", 305.000, 18.000], ["M9", 305.000, 20.000], ["M9", 305.000, 22.000], ["M9", 305.000, 24.000], ["M9", 305.000, 26.000], ["M9", 305.000, 28.000], ["M9", 305.000, 30.000], ["M9", 305.000, 32.000], ["M9", 295.400, 16.000], ["M9", 295.400, 18.000], ["M9", 295.400, 20.000], ["M9", 295.400, 22.000], ["M9", 295.400, 24.000], ["M9", 295.400, 26.000], ["M9", 295.400, 28.000], ["M9", 295.400, 30.000], ["M9", 295.400, 32.000], ["M9", 305.000, 116.000], ["M9", 305.000, 118.000], ["M9", 305.000, 120.000], ["M9", 305.000, 122.000], ["M9", 305.000, 124.000], ["M9", 305.000, 126.000], ["M9", 305.000, 128.000], ["M9", 305.000, 130.000], ["M9", 305.000, 132.000], ["M9", 295.400, 116.000], ["M9", 295.400, 118.000], ["M9", 295.400, 120.000], ["M9", 295.400, 122.000], ["M9", 295.400, 124.000], ["M9", 295.400, 126.000], ["M9", 295.400, 128.000], ["M9", 295.400, 130.000], ["M9", 295.400, 132.000], ["M9", 353.000, 66.000], ["M9", 353.000, 68.000], ["M9", 353.000, 70.000], ["M9", 353.000, 72.000], ["M9", 353.000, 74.000], ["M9", 353.000, 76.000], ["M9", 353.000, 78.000], ["M9", 353.000, 80.000], ["M9", 353.000, 82.000], ["M9", 353.000, 166.000], ["M9", 353.000, 168.000], ["M9", 353.000, 170.000], ["M9", 353.000, 172.000], ["M9", 353.000, 174.000], ["M9", 353.000, 176.000], ["M9", 353.000, 178.000], ["M9", 353.000, 180.000], ["M9", 353.000, 182.000], ["M9", 401.000, 16.000], ["M9", 401.000, 18.000], ["M9", 401.000, 20.000], ["M9", 401.000, 22.000], ["M9", 401.000, 24.000], ["M9", 401.000, 26.000], ["M9", 401.000, 28.000], ["M9", 401.000, 30.000], ["M9", 401.000, 32.000], ["M9", 458.600, 66.000], ["M9", 458.600, 68.000], ["M9", 458.600, 70.000], ["M9", 458.600, 72.000], ["M9", 458.600, 74.000], ["M9", 458.600, 76.000], ["M9", 458.600, 78.000], ["M9", 458.600, 80.000], ["M9", 458.600, 82.000], ["M9", 449.000, 66.000], ["M9", 449.000, 68.000], ["M9", 449.000, 70.000], ["M9", 449.000, 72.000], ["M9", 449.000, 74.000], ["M9", 449.000, 76.000], ["M9", 449.000, 78.000], ["M9", 449.000, 80.000], ["M9", 449.000, 82.000]]
sources.VSS = [["M9", 52.200, 16.000], ["M9", 52.200, 18.000], ["M9", 52.200, 20.000], ["M9", 52.200, 22.000], ["M9", 52.200, 24.000], ["M9", 52.200, 26.000], ["M9", 52.200, 28.000], ["M9", 52.200, 30.000], ["M9", 52.200, 32.000], ["M9", 52.200, 116.000], ["M9", 52.200, 118.000], ["M9", 52.200, 120.000], ["M9", 52.200, 122.000], ["M9", 52.200, 124.000], ["M9", 52.200, 126.000], ["M9", 52.200, 128.000], ["M9", 52.200, 130.000], ["M9", 52.200, 132.000], ["M9", 52.200, 216.000], ["M9", 52.200, 218.000], ["M9", 52.200, 220.000], ["M9", 52.200, 222.000], ["M9", 52.200, 224.000], ["M9", 52.200, 226.000], ["M9", 109.800, 66.000], ["M9", 109.800, 68.000], ["M9", 109.800, 70.000], ["M9", 109.800, 72.000], ["M9", 109.800, 74.000], ["M9", 109.800, 76.000], ["M9", 109.800, 78.000], ["M9", 109.800, 80.000], ["M9", 109.800, 82.000], ["M9", 100.200, 66.000], ["M9", 100.200, 68.000], ["M9", 100.200, 70.000], ["M9", 100.200, 72.000], ["M9", 100.200, 74.000], ["M9", 100.200, 76.000], ["M9", 100.200, 78.000], ["M9", 100.200, 80.000], ["M9", 100.200, 82.000], ["M9", 109.800, 166.000], ["M9", 109.800, 168.000], ["M9", 109.800, 170.000], ["M9", 109.800, 172.000], ["M9", 109.800, 174.000], ["M9", 109.800, 176.000], ["M9", 109.800, 178.000], ["M9", 109.800, 180.000], ["M9", 109.800, 182.000], ["M9", 100.200, 166.000], ["M9", 100.200, 168.000], ["M9", 100.200, 170.000], ["M9", 100.200, 172.000], ["M9", 100.200, 174.000], ["M9", 100.200, 176.000], ["M9", 100.200, 178.000], ["M9", 100.200, 180.000], ["M9", 100.200, 182.000], ["M9", 157.800, 16.000], ["M9", 157.800, 18.000], ["M9", 157.800, 20.000], ["M9", 157.800, 22.000], ["M9", 157.800, 24.000], ["M9", 157.800, 26.000], ["M9", 157.800, 28.000], ["M9", 157.800, 30.000], ["M9", 157.800, 32.000], ["M9", 148.200, 16.000], ["M9", 148.200, 18.000], ["M9", 148.200, 20.000], ["M9", 148.200, 22.000], ["M9", 148.200, 24.000], ["M9", 148.200, 26.000], ["M9", 148.200, 28.000], ["M9", 148.200, 30.000], ["M9", 148.200, 32.000], ["M9", 157.800, 116.000], ["M9", 157.800, 118.000], ["M9", 157.800, 120.000], ["M9", 157.800, 122.000], ["M9", 157.800, 124.000], ["M9", 157.800, 126.000], ["M9", 157.800, 128.000], ["M9", 157.800, 130.000], ["M9", 157.800, 132.000], ["M9", 148.200, 116.000], ["M9", 148.200, 118.000], ["M9", 148.200, 120.000], ["M9", 148.200, 122.000], ["M9", 148.200, 124.000], ["M9", 148.200, 126.000], ["M9", 148.200, 128.000], ["M9", 148.200, 130.000], ["M9", 148.200, 132.000], ["M9", 157.800, 216.000], ["M9", 157.800, 218.000], ["M9", 157.800, 220.000], ["M9", 157.800, 222.000], ["M9", 157.800, 224.000], ["M9", 157.800, 226.000], ["M9", 148.200, 216.000], ["M9", 148.200, 218.000], ["M9", 148.200, 220.000], ["M9", 148.200, 222.000], ["M9", 148.200, 224.000], ["M9", 148.200, 226.000], ["M9", 205.800, 66.000], ["M9", 205.800, 68.000], ["M9", 205.800, 70.000], ["M9", 205.800, 72.000], ["M9", 205.800, 74.000], ["M9", 205.800, 76.000], ["M9", 205.800, 78.000], ["M9", 205.800, 80.000], ["M9", 205.800, 82.000], ["M9", 196.200, 66.000], ["M9", 196.200, 68.000], ["M9", 196.200, 70.000], ["M9", 196.200, 72.000], ["M9", 196.200, 74.000], ["M9", 196.200, 76.000], ["M9", 196.200, 78.000], ["M9", 196.200, 80.000], ["M9", 196.200, 82.000], ["M9", 205.800, 166.000], ["M9", 205.800, 168.000], ["M9", 205.800, 170.000], ["M9", 205.800, 172.000], ["M9", 205.800, 174.000], ["M9", 205.800, 176.000], ["M9", 205.800, 178.000], ["M9", 205.800, 180.000], ["M9", 205.800, 182.000], ["M9", 196.200, 166.000], ["M9", 196.200, 168.000], ["M9", 196.200, 170.000], ["M9", 196.200, 172.000], ["M9", 196.200, 174.000], ["M9", 196.200, 176.000], ["M9", 196.200, 178.000], ["M9", 196.200, 180.000], ["M9", 196.200, 182.000], ["M9", 253.800, 16.000], ["M9", 253.800, 18.000], ["M9", 253.800, 20.000], ["M9", 253.800, 22.000], ["M9", 253.800, 24.000], ["M9", 253.800, 26.000], ["M9", 253.800, 28.000], ["M9", 253.800, 30.000], ["M9", 253.800, 32.000], ["M9", 244.200, 16.000], ["M9", 244.200, 18.000], ["M9", 244.200, 20.000], ["M9", 244.200, 22.000], ["M9", 244.200, 24.000], ["M9", 244.200, 26.000], ["M9", 244.200, 28.000], ["M9", 244.200, 30.000], ["M9", 244.200, 32.000], ["M9", 253.800, 116.000], ["M9", 253.800, 118.000], ["M9", 253.800, 120.000], ["M9", 253.800, 122.000], ["M9", 253.800, 124.000], ["M9", 253.800, 126.000], ["M9", 253.800, 128.000], ["M9", 253.800, 130.000], ["M9", 253.800, 132.000], ["M9", 244.200, 116.000], ["M9", 244.200, 118.000], ["M9", 244.200, 120.000], ["M9", 244.200, 122.000], ["M9", 244.200, 124.000], ["M9", 244.200, 126.000], ["M9", 244.200, 128.000], ["M9", 244.200, 130.000], ["M9", 244.200, 132.000], ["M9", 253.800, 216.000], ["M9", 253.800, 218.000], ["M9", 253.800, 220.000], ["M9", 253.800, 222.000], ["M9", 253.800, 224.000], ["M9", 253.800, 226.000], ["M9", 244.200, 216.000], ["M9", 244.200, 218.000], ["M9", 244.200, 220.000], ["M9", 244.200, 222.000], ["M9", 244.200, 224.000], ["M9", 244.200, 226.000], ["M9", 301.800, 66.000], ["M9", 301.800, 68.000], ["M9", 301.800, 70.000], ["M9", 301.800, 72.000], ["M9", 301.800, 74.000], ["M9", 301.800, 76.000], ["M9", 301.800, 78.000], ["M9", 301.800, 80.000], ["M9", 301.800, 82.000], ["M9", 301.800, 166.000], ["M9", 301.800, 168.000], ["M9", 301.800, 170.000], ["M9", 301.800, 172.000], ["M9", 301.800, 174.000], ["M9", 301.800, 176.000], ["M9", 301.800, 178.000], ["M9", 301.800, 180.000], ["M9", 301.800, 182.000], ["M9", 359.400, 16.000], ["M9", 359.400, 18.000], ["M9", 359.400, 20.000], ["M9", 359.400, 22.000], ["M9", 359.400, 24.000], ["M9", 359.400, 26.000], ["M9", 359.400, 28.000], ["M9", 359.400, 30.000], ["M9", 359.400, 32.000], ["M9", 349.800, 16.000], ["M9", 349.800, 18.000], ["M9", 349.800, 20.000], ["M9", 349.800, 22.000], ["M9", 349.800, 24.000], ["M9", 349.800, 26.000], ["M9", 349.800, 28.000], ["M9", 349.800, 30.000], ["M9", 349.800, 32.000], ["M9", 359.400, 116.000], ["M9", 359.400, 118.000], ["M9", 359.400, 120.000], ["M9", 359.400, 122.000], ["M9", 359.400, 124.000], ["M9", 359.400, 126.000], ["M9", 359.400, 128.000], ["M9", 359.400, 130.000], ["M9", 359.400, 132.000], ["M9", 349.800, 116.000], ["M9", 349.800, 118.000], ["M9", 349.800, 120.000], ["M9", 349.800, 122.000], ["M9", 349.800, 124.000], ["M9", 349.800, 126.000], ["M9", 349.800, 128.000], ["M9", 349.800, 130.000], ["M9", 349.800, 132.000], ["M9", 359.400, 216.000], ["M9", 359.400, 218.000], ["M9", 359.400, 220.000], ["M9", 359.400, 222.000], ["M9", 359.400, 224.000], ["M9", 359.400, 226.000], ["M9", 349.800, 216.000], ["M9", 349.800, 218.000], ["M9", 349.800, 220.000], ["M9", 349.800, 222.000], ["M9", 349.800, 224.000], ["M9", 349.800, 226.000], ["M9", 407.400, 66.000], ["M9", 407.400, 68.000], ["M9", 407.400, 70.000], ["M9", 407.400, 72.000], ["M9", 407.400, 74.000], ["M9", 407.400, 76.000], ["M9", 407.400, 78.000], ["M9", 407.400, 80.000], ["M9", 407.400, 82.000], ["M9", 397.800, 66.000], ["M9", 397.800, 68.000], ["M9", 397.800, 70.000], ["M9", 397.800, 72.000], ["M9", 397.800, 74.000], ["M9", 397.800, 76.000], ["M9", 397.800, 78.000], ["M9", 397.800, 80.000], ["M9", 397.800, 82.000], ["M9", 455.400, 16.000], ["M9", 455.400, 18.000], ["M9", 455.400, 20.000], ["M9", 455.400, 22.000], ["M9", 455.400, 24.000], ["M9", 455.400, 26.000], ["M9", 455.400, 28.000], ["M9", 455.400, 30.000], ["M9", 455.400, 32.000], ["M9", 445.800, 16.000], ["M9", 445.800, 18.000], ["M9", 445.800, 20.000], ["M9", 445.800, 22.000], ["M9", 445.800, 24.000], ["M9", 445.800, 26.000], ["M9", 445.800, 28.000], ["M9", 445.800, 30.000], ["M9", 445.800, 32.000]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains 8 to 10 are stitched after placement in place of the constant that the RTL drives on scan_out[10:8]"
