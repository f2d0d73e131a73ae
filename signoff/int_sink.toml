include = "signoff/int_sink.limits.toml"
design = "design.json"

[files]
synth = "build/int_sink/1_synth.v"
def = "build/int_sink/3_place.def"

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

[[macro]]
name = "sink_pipe"
lef = "build/sink_pipe/views/sink_pipe.lef"
lib = { slow = "build/sink_pipe/views/sink_pipe_slow.lib", typical = "build/sink_pipe/views/sink_pipe_typical.lib", fast = "build/sink_pipe/views/sink_pipe_fast.lib" }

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
