include = "signoff/sink_pipe.limits.toml"
name = "sink_pipe_eco2"
design = "designs/sink_pipe_eco2.json"

# Release 2.2: ECO 2 in metal alone on release 2.1's routed partition (section ECO 2 of the
# plan). files.synth is the patched RTL's netlist.
[files]
synth = "build/sink_pipe_eco2/1_synth.v"
def = "build/sink_pipe_eco2/6_final.def"
gds = "build/sink_pipe_eco2/6_final.gds"

# Metal alone: every cell of release 2.1 stays with its master, place and orientation, fill too.
# The change's wiring lies on M1 to M4 with vias V1 to V3; the layers listed here hold no change at all
# ([frozen] takes the layers that must stay as they were).
[frozen]
start = "build/sink_pipe_r21/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 rewires four spare cells and a tie cell of one island of release 2.1's partition into the path-change term of the flow-state unit"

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

# The partition keeps release 1.1's outline, pins and pin order, and [frozen] compares the layout
# with release 2.1's, which make signoff builds.

# Release 2.2's targets (release 2.1: 6,379.5 um2, 32.70 mW, +55.7 ps)
[[goal]]
figure = "cell_area_um2"
max = 6406

[[goal]]
figure = "power_mw"
max = 33.0

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# ECO 2's flow-state change undone in the patched copy: the bench must fail
[[fault]]
patch = "tests/cases/eco2_new_flow_undone.patch"
fails = "bench"

# the report format revision left at zero in the patched copy: the bench must fail
[[fault]]
patch = "tests/cases/eco2_revision_undone.patch"
fails = "bench"
