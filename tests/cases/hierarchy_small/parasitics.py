# Writes the parasitics of the small two-level design: the top's, the partition's, and two
# partitions with one wire spoiled, a data input too slow for the cycle and a clock that comes late.

FLOP = "*D DFFHQNx1_ASAP7_75t_R"
BUFFER = "*D BUFx2_ASAP7_75t_R"


def header(design):
    return (f"// written by parasitics.py\n*SPEF \"ieee 1481-1999\"\n*DESIGN \"{design}\"\n*DIVIDER /\n"
            "*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")


def net(name, driver, loads, ohms, farads):
    """A wire from the driver to one node, with the wire's capacitance, and on to each load."""
    pins = [driver.split()[1]] + [load.split()[1] for load in loads]
    lines = [f"*D_NET {name} {farads + 0.0005 * len(loads):.6f}", "*CONN", driver, *loads,
             "*CAP", f"1 {name}:1 {farads:.6f}"]
    lines += [f"{index} {pin} 0.0005" for index, pin in enumerate(pins[1:], 2)]
    lines += ["*RES", f"1 {pins[0]} {name}:1 {ohms / 2:g}"]
    lines += [f"{index} {name}:1 {pin} {ohms / 2:g}" for index, pin in enumerate(pins[1:], 2)]
    return "\n".join(lines + ["*END", "", ""])


def top():
    text = header("small_top") + "*PORTS\nclk I\nin_data I\nout0 O\nout1 O\n\n"
    clock_loads = [f"*I {name}:CLK I {FLOP}" for name in ("launch0", "launch1", "capture0", "capture1")]
    clock_loads += [f"*I u_part{k}:clk I *D small_partition" for k in (0, 1)]
    text += net("clk", "*P clk I", clock_loads, 40, 0.002)
    text += net("in_data", "*P in_data I", [f"*I launch{k}:D I {FLOP}" for k in (0, 1)], 40, 0.001)
    for k in (0, 1):
        text += net(f"forward{k}", f"*I launch{k}:QN O {FLOP}", [f"*I u_part{k}:data_in I *D small_partition"],
                    40, 0.001)
        text += net(f"back{k}", f"*I u_part{k}:data_out O *D small_partition", [f"*I capture{k}:D I {FLOP}"],
                    40, 0.001)
        text += net(f"out{k}", f"*I capture{k}:QN O {FLOP}", [f"*P out{k} O"], 40, 0.001)
    return text


def partition(clock_ohms, clock_farads, data_ohms, data_farads):
    text = header("small_partition") + "*PORTS\nclk I\ndata_in I\ndata_out O\n\n"
    text += net("clk", "*P clk I", [f"*I {name}:CLK I {FLOP}" for name in ("in_register", "out_register")],
                clock_ohms, clock_farads)
    text += net("data_in", "*P data_in I", [f"*I input_buffer:A I {BUFFER}"], data_ohms, data_farads)
    text += net("data_in_buffered", f"*I input_buffer:Y O {BUFFER}", [f"*I in_register:D I {FLOP}"], 40, 0.001)
    text += net("held", f"*I in_register:QN O {FLOP}", [f"*I out_register:D I {FLOP}"], 40, 0.001)
    text += net("data_out_raw", f"*I out_register:QN O {FLOP}", [f"*I output_buffer:A I {BUFFER}"], 40, 0.001)
    text += net("data_out", f"*I output_buffer:Y O {BUFFER}", ["*P data_out O"], 40, 0.001)
    return text


outputs = {
    "top.spef": top(),
    "partition.spef": partition(40, 0.001, 40, 0.001),
    "partition_slow_wire.spef": partition(40, 0.001, 40000, 0.05),
    "partition_late_clock.spef": partition(8000, 0.02, 40, 0.001),
}
for name, text in outputs.items():
    with open(name, "w") as handle:
        handle.write(text)
