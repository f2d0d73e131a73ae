import sys

from openroad import Design, Tech

import clamp_coverage

# Writes a copy of a DEF in which the clamp gate of one partition output pin, named in the case
# file, is bypassed: the loads of the gate's output move to the net that the pin drives.


def main():
    if len(sys.argv) != 5:
        print("usage: clamp_bypass.py DEF PARTITION_LEF CASE OUTPUT")
        return 2
    def_file, partition_lef, case_file, output = sys.argv[1:]

    pin_name = None
    with open(case_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "pin":
                pin_name = fields[1]
    if pin_name is None or "/" not in pin_name:
        print(f"clamp_bypass: {case_file} names no pin")
        return 2

    tech = Tech()
    clamp_coverage.read_libraries(tech, partition_lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    instance, _, terminal = pin_name.partition("/")
    partition = block.findInst(instance)
    pin = partition.findITerm(terminal) if partition is not None else None
    if pin is None or pin.getNet() is None:
        print(f"clamp_bypass: {def_file} has no connected pin {pin_name}")
        return 1

    reached = []
    clamp_coverage.follow(pin.getNet(), pin, [], reached)
    gates = [load for load, repeaters in reached
             if hasattr(load, "getInst") and clamp_coverage.CLAMP_MASTER.match(load.getInst().getMaster().getName())]
    if len(gates) != 1:
        print(f"clamp_bypass: {pin_name} reaches {len(gates)} clamp gates, not one")
        return 1
    gate_input = gates[0]
    gate = gate_input.getInst()
    gate_output = [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0]
    unclamped = gate_input.getNet()
    clamped = gate_output.getNet()

    moved = 0
    for load in list(clamped.getITerms()):
        if load != gate_output:
            load.disconnect()
            load.connect(unclamped)
            moved += 1
    for port in list(clamped.getBTerms()):
        port.disconnect()
        port.connect(unclamped)
        moved += 1
    design.writeDef(output)
    print(f"clamp_bypass: {pin_name} bypasses {clamp_coverage.plain(gate.getName())}, {moved} loads moved to "
          f"{clamp_coverage.plain(unclamped.getName())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
