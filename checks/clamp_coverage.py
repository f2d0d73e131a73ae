import glob
import os
import re
import sys

from openroad import Design, Tech

PARTITION = "sink_pipe"
CLAMP_NAME = re.compile(r"g_clamp\[(\d+)\]\.u_pipe_clamp\.u_clamp\.g_bit\[(\d+)\]\.u_and")
CLAMP_MASTER = re.compile(r"AND2x\d+_ASAP7_75t_(L|R|SL)$")
MULTI_INPUT_AND = re.compile(r"AND[2-5]x\d+_ASAP7_75t_(L|R|SL)$")
REPEATER_MASTER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")

# The clamps are open when either control is high, and the control reaches every clamp as the
# OR of the sequencer's register and the test_mode port.
CONTROL_PORT = "test_mode"
CONTROL_REGISTER = re.compile(r"u_pwr_seq\.clamps_open\b")

# A buffer between a pin and its clamp gate is a finding as well, because it stands on the
# always-on supply with a floating input while the pipes are off.

# functions of the cells that may form the clamp control, by name
FUNCTIONS = [
    (re.compile(r"(BUFx\w+|HB\dxp67)_"), lambda values: values[0]),
    (re.compile(r"INVx\w+_"), lambda values: not values[0]),
    (re.compile(r"AND[2-5]x\w+_"), all),
    (re.compile(r"NAND[2-5]x\w+_"), lambda values: not all(values)),
    (re.compile(r"OR[2-5]x\w+_"), any),
    (re.compile(r"NOR[2-5]x\w+_"), lambda values: not any(values)),
]

failures = []


def fail(text):
    failures.append(text)
    print(f"clamps: FAIL {text}")


def plain(name):
    return name.replace("\\", "")


def is_register(master):
    return re.match(r"(SDF|DFF)", master.getName()) is not None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def control_value(net, sources, depth=0):
    """The net's value for the sources' values, or a reason why the cone is not the clamp control."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            if bterm.getName() != CONTROL_PORT:
                return f"port {bterm.getName()}"
            return sources[CONTROL_PORT]
    driver = driver_of(net)
    if driver is None:
        return f"undriven net {plain(net.getName())}"
    inst = driver.getInst()
    if is_register(inst.getMaster()):
        if not CONTROL_REGISTER.match(plain(inst.getName())):
            return f"register {plain(inst.getName())}"
        # the kit's flops have only QN
        return not sources["register"] if driver.getMTerm().getName() == "QN" else sources["register"]
    if depth > 32:
        return f"a cone deeper than 32 cells at {plain(inst.getName())}"
    for pattern, function in FUNCTIONS:
        if pattern.match(inst.getMaster().getName()):
            values = []
            for iterm in signal_inputs(inst):
                value = control_value(iterm.getNet(), sources, depth + 1)
                if isinstance(value, str):
                    return value
                values.append(value)
            return function(values)
    return f"cell {plain(inst.getName())} ({inst.getMaster().getName()})"


def is_clamp_control(net, known):
    """None when the net is high exactly when the register or test_mode is, else the reason."""
    name = net.getName()
    if name not in known:
        known[name] = None
        for register in (False, True):
            for test_mode in (False, True):
                value = control_value(net, {"register": register, CONTROL_PORT: test_mode})
                if isinstance(value, str):
                    known[name] = f"its other input depends on {value}"
                elif value != (register or test_mode):
                    known[name] = (f"its other input is {int(value)} with clamps_open {int(register)} "
                                   f"and test_mode {int(test_mode)}")
    return known[name]


def overlaps(box, other):
    return box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax()


def follow(net, came_from, repeaters, reached):
    """Every load that the net reaches, through repeaters, as (load iterm, repeaters on the way)."""
    for bterm in net.getBTerms():
        reached.append((bterm, list(repeaters)))
    for iterm in net.getITerms():
        if iterm == came_from or not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if REPEATER_MASTER.match(inst.getMaster().getName()):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0]
            if output.getNet() is not None and len(repeaters) < 64:
                follow(output.getNet(), output, repeaters + [inst], reached)
            continue
        reached.append((iterm, list(repeaters)))


def read_libraries(tech, partition_lef):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for flavor in ("L", "R", "SL"):
        tech.readLef(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef"))[0])
    for memory in ("fakeram7_128x64", "fakeregfile_128x64"):
        tech.readLef(os.path.join(platform, "lef", f"{memory}.lef"))
    tech.readLef(partition_lef)


def main():
    if len(sys.argv) != 3:
        print("usage: clamp_coverage.py DEF PARTITION_LEF")
        return 2
    def_file, partition_lef = sys.argv[1:]
    for path in (def_file, partition_lef):
        if not os.path.isfile(path):
            print(f"clamps: {path} is missing")
            return 2

    tech = Tech()
    read_libraries(tech, partition_lef)
    design = Design(tech)
    try:
        design.readDef(def_file)
    except RuntimeError as error:
        print(f"clamps: {def_file} can't be read ({error})")
        return 2
    block = design.getBlock()
    if block is None:
        print(f"clamps: {def_file} holds no design")
        return 2

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getName())
    if not partitions:
        print(f"clamps: {def_file} has no instance of {PARTITION}")
        return 2
    outlines = [(inst.getName(), inst.getBBox()) for inst in partitions]
    output_pins = [mterm.getName() for mterm in partitions[0].getMaster().getMTerms()
                   if mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL"]

    controls = {}
    used = {}
    renamed = []
    clean = 0
    buffered = 0
    unconnected = []
    for partition in partitions:
        index = re.fullmatch(r"u_pipe(\d+)", partition.getName())
        for pin_name in output_pins:
            pin = partition.findITerm(pin_name)
            name = f"{partition.getName()}/{pin_name}"
            if pin is None or pin.getNet() is None:
                unconnected.append(name)
                continue
            findings = len(failures)
            reached = []
            follow(pin.getNet(), pin, [], reached)
            if not reached:
                unconnected.append(name)
                continue
            for load, repeaters in reached:
                if not hasattr(load, "getInst"):
                    fail(f"{name} reaches the port {load.getName()} without a clamp")
                    continue
                inst = load.getInst()
                inst_name = plain(inst.getName())
                master = inst.getMaster().getName()
                others = [iterm for iterm in signal_inputs(inst) if iterm != load]
                if not MULTI_INPUT_AND.match(master) or not others:
                    fail(f"{name} reaches {inst_name} ({master}) pin {load.getMTerm().getName()} without a clamp gate")
                    continue
                controlled = [iterm for iterm in others if is_clamp_control(iterm.getNet(), controls) is None]
                if not CLAMP_MASTER.match(master):
                    if controlled:
                        fail(f"{name} reaches {inst_name} ({master}), which holds its clamp merged with other logic")
                    else:
                        fail(f"{name} reaches {inst_name} ({master}) pin {load.getMTerm().getName()} without a clamp gate")
                    continue
                if not controlled:
                    fail(f"{name} reaches {inst_name}, but {is_clamp_control(others[0].getNet(), controls)}")
                    continue

                clamp = CLAMP_NAME.search(inst_name)
                if not clamp:
                    renamed.append(f"{name} {inst_name}")
                elif index is None or clamp.group(1) != index.group(1):
                    fail(f"{name} reaches the clamp gate {inst_name} of another pipe")
                if inst_name in used:
                    fail(f"{name} and {used[inst_name]} share the clamp gate {inst_name}")
                used[inst_name] = name
                if not inst.isPlaced():
                    fail(f"{name}: the clamp gate {inst_name} is not placed")
                for outline_name, outline in outlines:
                    if overlaps(inst.getBBox(), outline):
                        fail(f"{name}: the clamp gate {inst_name} lies inside the outline of {outline_name}")
                if repeaters:
                    buffered += 1
                    buffers = ", ".join(plain(repeater.getName()) for repeater in repeaters)
                    fail(f"{name} passes the top's buffers {buffers} before its clamp gate {inst_name}")
            if len(failures) == findings:
                clean += 1

    for name in unconnected:
        print(f"clamps: {name} drives nothing in the top")
    for entry in renamed:
        print(f"clamps: {entry} is a clamp gate by function, not by name")
    pins = len(partitions) * len(output_pins)
    print(f"clamps: {pins} output pins on {len(partitions)} instances of {PARTITION}, {clean} reach the top only "
          f"through their own clamp gate, {buffered} pass buffers first, {len(unconnected)} drive nothing, {len(used)} clamp gates "
          f"({len(renamed)} renamed), {len(controls)} clamp control nets")
    if failures:
        print(f"clamps: FAIL, {len(failures)} findings")
        return 1
    print("clamps: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
