include = "signoff/sink_pipe.limits.toml"
name = "sink_pipe_r21"
design = "designs/sink_pipe.json"

# Release 2.1: release 1.1's partition laid out anew with spare islands (section Spare cells of
# the plan), which the flow inserts after placement
[files]
synth = "build/sink_pipe_r21/1_synth.v"
def = "build/sink_pipe_r21/6_final.def"
gds = "build/sink_pipe_r21/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sink_pipe/sink_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sink_pipe/sink_pipe_shift.sdc"]

# the partition's own budgets, half the cycle on each side of its boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# memories of the top, which the bench around the partition needs
[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

# The partition keeps release 1.1's outline, pins and pin order. make signoff does not build
# release 1.1's routed partition, so the project's floorplan check compares the layout with the
# committed pin order and outline, and the abstract's pins are compared with release 1.1's.

# Release 2.1's own targets, against release 1.1's 6,279.6 um2, 32.76 mW and +73.8 ps: at most 2%
# more cell area for the spares
[[goal]]
figure = "cell_area_um2"
max = 6406

[[goal]]
figure = "power_mw"
max = 33.0

[[goal]]
figure = "setup_slack_ns"
min = 0.050
