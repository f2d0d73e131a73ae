# Writes the parasitics of the small top with a clamp on each partition output. The partitions
# keep partition.spef.

FLOP = "*D DFFHQNx1_ASAP7_75t_R"
CLAMP = "*D AND2x2_ASAP7_75t_R"


def net(name, driver, loads, ohms, farads):
    """A wire from the driver to one node, with the wire's capacitance, and on to each load."""
    pins = [driver.split()[1]] + [load.split()[1] for load in loads]
    lines = [f"*D_NET {name} {farads + 0.0005 * len(loads):.6f}", "*CONN", driver, *loads,
             "*CAP", f"1 {name}:1 {farads:.6f}"]
    lines += [f"{index} {pin} 0.0005" for index, pin in enumerate(pins[1:], 2)]
    lines += ["*RES", f"1 {pins[0]} {name}:1 {ohms / 2:g}"]
    lines += [f"{index} {name}:1 {pin} {ohms / 2:g}" for index, pin in enumerate(pins[1:], 2)]
    return "\n".join(lines + ["*END", "", ""])


text = ("// written by clamped_parasitics.py\n*SPEF \"ieee 1481-1999\"\n*DESIGN \"clamped_top\"\n*DIVIDER /\n"
        "*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
        "*PORTS\nclk I\nin_data I\nout0 O\nout1 O\n\n")
registers = ("launch0", "launch1", "clamps_open", "capture0", "capture1")
clock_loads = [f"*I {name}:CLK I {FLOP}" for name in registers]
clock_loads += [f"*I u_part{k}:clk I *D small_partition" for k in (0, 1)]
text += net("clk", "*P clk I", clock_loads, 40, 0.002)
text += net("in_data", "*P in_data I", [f"*I {name}:D I {FLOP}" for name in registers[:3]], 40, 0.001)
text += net("clamp_control", f"*I clamps_open:QN O {FLOP}", [f"*I clamp{k}:B I {CLAMP}" for k in (0, 1)],
            40, 0.001)
for k in (0, 1):
    text += net(f"forward{k}", f"*I launch{k}:QN O {FLOP}", [f"*I u_part{k}:data_in I *D small_partition"],
                40, 0.001)
    text += net(f"back{k}", f"*I u_part{k}:data_out O *D small_partition", [f"*I clamp{k}:A I {CLAMP}"],
                40, 0.001)
    text += net(f"clamped{k}", f"*I clamp{k}:Y O {CLAMP}", [f"*I capture{k}:D I {FLOP}"], 40, 0.001)
    text += net(f"out{k}", f"*I capture{k}:QN O {FLOP}", [f"*P out{k} O"], 40, 0.001)

with open("clamped_top.spef", "w") as handle:
    handle.write(text)
