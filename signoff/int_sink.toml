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

# Feed points: one on each M9 strap of the net under each bump of the bump plan, flow/int_sink/bumps.csv.
[power]
sources.VDD = [["M9", 58.600, 74.000], ["M9", 49.000, 74.000], ["M9", 106.600, 224.000], ["M9", 97.000, 224.000], ["M9", 202.600, 124.000], ["M9", 202.600, 224.000], ["M9", 308.200, 224.000], ["M9", 298.600, 224.000]]
sources.VDD_SW = [["M9", 55.400, 174.000], ["M9", 45.800, 174.000], ["M9", 103.400, 24.000], ["M9", 103.400, 124.000], ["M9", 151.400, 74.000], ["M9", 151.400, 174.000], ["M9", 209.000, 24.000], ["M9", 199.400, 24.000], ["M9", 257.000, 74.000], ["M9", 247.400, 74.000], ["M9", 257.000, 174.000], ["M9", 247.400, 174.000], ["M9", 305.000, 24.000], ["M9", 295.400, 24.000], ["M9", 305.000, 124.000], ["M9", 295.400, 124.000], ["M9", 353.000, 74.000], ["M9", 353.000, 174.000], ["M9", 401.000, 24.000], ["M9", 458.600, 74.000], ["M9", 449.000, 74.000]]
sources.VSS = [["M9", 52.200, 24.000], ["M9", 52.200, 124.000], ["M9", 52.200, 224.000], ["M9", 109.800, 74.000], ["M9", 100.200, 74.000], ["M9", 109.800, 174.000], ["M9", 100.200, 174.000], ["M9", 157.800, 24.000], ["M9", 148.200, 24.000], ["M9", 157.800, 124.000], ["M9", 148.200, 124.000], ["M9", 157.800, 224.000], ["M9", 148.200, 224.000], ["M9", 205.800, 74.000], ["M9", 196.200, 74.000], ["M9", 205.800, 174.000], ["M9", 196.200, 174.000], ["M9", 253.800, 24.000], ["M9", 244.200, 24.000], ["M9", 253.800, 124.000], ["M9", 244.200, 124.000], ["M9", 253.800, 224.000], ["M9", 244.200, 224.000], ["M9", 301.800, 74.000], ["M9", 301.800, 174.000], ["M9", 359.400, 24.000], ["M9", 349.800, 24.000], ["M9", 359.400, 124.000], ["M9", 349.800, 124.000], ["M9", 359.400, 224.000], ["M9", 349.800, 224.000], ["M9", 407.400, 74.000], ["M9", 397.800, 74.000], ["M9", 455.400, 24.000], ["M9", 445.800, 24.000]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains 8 to 10 are stitched after placement in place of the constant that the RTL drives on scan_out[10:8]"
