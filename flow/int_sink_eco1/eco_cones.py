#!/usr/bin/env python3
"""Functional patch for an ECO on a routed database.

Both netlists, the routed one of the release and the patched RTL's synthesized one, are simulated
on the same random values at their registers, memories, partitions and input ports. An input of
a register, clock gate, memory or partition whose value differs takes a new cone, which is copied
from the patched netlist down to the first nets that the routed netlist already has, by value.
Registers pair by name, with the suffix that synthesis gives each kind of register left out. The
output is a Tcl file of lists for the layout script: registers to add, cells to add, and the
inputs to connect to the new cones.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile|sink_pipe)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_lef_directions(lef_files):
    directions = {}
    macro = None
    pin = None
    for name in lef_files:
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(liberty_files):
    """Boolean function of each combinational output pin, as Python on bit vectors."""
    functions = {}
    for name in liberty_files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_expression(found.group(1))
    return functions


def python_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()'*&+|^]", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous in ("operand", ")") and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
            previous = "!"
        elif token == "'":
            output.insert(operand_index(output), "~")
            previous = "operand"
        elif token in ("*", "&"):
            output.append("&")
            previous = "op"
        elif token in ("+", "|"):
            output.append("|")
            previous = "op"
        elif token == "^":
            output.append("^")
            previous = "op"
        elif token == "(":
            output.append("(")
            previous = "("
        elif token == ")":
            output.append(")")
            previous = ")"
        elif token in ("0", "1"):
            output.append("0" if token == "0" else "MASK")
            previous = "operand"
        else:
            output.append(f"v[{token!r}]")
            previous = "operand"
    return compile(" ".join(output), text, "eval")


def operand_index(output):
    """Start of the last operand in the output, for a postfix inversion."""
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        if output[index] == ")":
            depth += 1
        elif output[index] == "(":
            depth -= 1
        if depth == 0:
            return index
    return 0


class Netlist:
    def __init__(self, name, directions):
        self.directions = directions
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        with open(name) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"eco_cones: assign statements in {name} are not handled")
        for kind, ranges, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = port.strip().lstrip("\\").strip()
                bits = [port]
                if ranges:
                    high, low = map(int, re.findall(r"\d+", ranges))
                    bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, instance, pins in statement.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            instance = instance.lstrip("\\")
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master} of {instance}")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                net = net.strip()
                if not net:
                    continue
                if pin in directions[master]:
                    connections[pin] = unescape(net)
                    continue
                # a bus pin, bit by bit; a concatenation starts with the highest bit
                width = len([other for other in directions[master] if other.startswith(pin + "[")])
                if net.startswith("{"):
                    items = [unescape(item) for item in net.strip("{} \n").split(",")]
                elif re.fullmatch(r"[\w.$\[\]]+", unescape(net)):
                    items = [f"{unescape(net)}[{bit}]" for bit in reversed(range(width))]
                else:
                    sys.exit(f"eco_cones: connection {net} of {instance}/{pin} is not handled")
                if len(items) != width:
                    sys.exit(f"eco_cones: {instance}/{pin} has {len(items)} bits, {master} {width}")
                for bit, item in enumerate(reversed(items)):
                    connections[f"{pin}[{bit}]"] = item
            self.instances[instance] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.values = {}

    def is_input(self, master, pin):
        return self.directions[master].get(pin, "input") != "output"

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.instances[instance][0]))

    def value(self, net):
        """Simulated value of a net, a bit for each random pattern."""
        if net in self.values:
            return self.values[net]
        if net in self.inputs:
            result = cut_value("port " + net)
        elif net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = MASK
        elif net not in self.driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        else:
            instance, pin = self.driver[net]
            master, connections = self.instances[instance]
            if self.sequential(instance):
                result = cut_value(f"register {register_name(instance)} {pin}")
            else:
                function = FUNCTIONS.get(master, {}).get(pin)
                if function is None:
                    sys.exit(f"eco_cones: no function for {master}/{pin}")
                self.values[net] = None
                inputs = {}
                for input_pin, input_net in connections.items():
                    if self.is_input(master, input_pin):
                        inputs[input_pin] = self.value(input_net)
                result = eval(function, {"MASK": MASK}, {"v": inputs}) & MASK
        if result is None:
            sys.exit(f"eco_cones: combinational loop at {net}")
        self.values[net] = result
        return result


CUT_VALUES = {}


def cut_value(key):
    if key not in CUT_VALUES:
        CUT_VALUES[key] = RANDOM.getrandbits(WIDTH)
    return CUT_VALUES[key]


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def unescape(net):
    return net.strip().lstrip("\\").strip()


def braced(text):
    return "{" + text + "}"


def clock_enable(netlist, net, held):
    """Value of the enable under which a clock pin sees an edge: the clock gates on its path,
    through buffers and inverters, with the held test inputs at 0. All ones where none."""
    enable = MASK
    seen = 0
    while net in netlist.driver and seen < 64:
        seen += 1
        instance, pin = netlist.driver[net]
        master, connections = netlist.instances[instance]
        if master.startswith("ICG"):
            gate = netlist.value(connections["ENA"])
            if "SE" in connections and not held(connections["SE"]):
                gate |= netlist.value(connections["SE"])
            enable &= gate
            net = connections["CLK"]
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = connections["A"]
        else:
            break
    return enable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="test input ports, held at 0")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports and INSTANCE/PIN that the layout adds or rewires, as patterns")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    global FUNCTIONS, RANDOM
    RANDOM = random.Random(1)
    FUNCTIONS = read_liberty_functions(arguments.liberty)
    for port in arguments.held:
        CUT_VALUES["port " + port] = 0
    directions = read_lef_directions(arguments.lef)
    routed = Netlist(arguments.routed, directions)
    patched = Netlist(arguments.patched, directions)

    def held(net):
        return net in arguments.held

    def inserted(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.inserted)

    # Clock gates are folded into the next state of the registers that they clock, since
    # synthesis numbers them afresh and may gate other registers.
    def sinks_of(netlist):
        return {register_name(name): name for name in netlist.instances
                if netlist.sequential(name) and not netlist.instances[name][0].startswith("ICG")}

    routed_sinks = sinks_of(routed)
    patched_sinks = sinks_of(patched)
    removed = sorted(set(routed_sinks) - set(patched_sinks))
    if removed:
        sys.exit("eco_cones: registers missing from the patched netlist: " + " ".join(removed[:10]))
    added = sorted(set(patched_sinks) - set(routed_sinks))

    def state(base):
        """Value that a register holds, from the cut value of its inverted output."""
        return MASK ^ cut_value(f"register {base} QN")

    # registers whose next state differs, and inputs of memories and partitions whose value does
    changed = []
    for base, instance in sorted(patched_sinks.items()):
        master, connections = patched.instances[instance]
        clock_pins = [pin for pin in connections if pin in CLOCK_PINS]
        is_register = master.startswith(("DFF", "SDF"))
        patched_enable = MASK
        if clock_pins:
            patched_enable = clock_enable(patched, connections[clock_pins[0]], held)
        if base in added:
            if not is_register or patched_enable != MASK:
                sys.exit(f"eco_cones: {instance} is new and not an ungated register, which is not handled")
            changed.append((base, "D", connections["D"], MASK))
            continue
        routed_master, routed_connections = routed.instances[routed_sinks[base]]
        routed_enable = MASK
        if clock_pins:
            routed_enable = clock_enable(routed, routed_connections[clock_pins[0]], held)
        for pin, net in sorted(connections.items()):
            if pin in CLOCK_PINS or not patched.is_input(master, pin) or inserted(f"{base}/{pin}"):
                continue
            routed_net = routed_connections.get(pin)
            if routed_net is None:
                sys.exit(f"eco_cones: {routed_sinks[base]} has no pin {pin} in the routed netlist")
            if is_register and pin == "D":
                hold = MASK ^ routed_enable
                routed_next = (routed_enable & routed.value(routed_net)) | (hold & state(base))
                patched_next = (patched_enable & patched.value(net)) | ((MASK ^ patched_enable) & state(base))
                if routed_next == patched_next:
                    continue
                if routed_enable != MASK and routed_enable != patched_enable:
                    sys.exit(f"eco_cones: {instance} is gated in the layout by another enable")
                changed.append((base, pin, net, patched_enable if routed_enable == MASK else MASK))
            elif routed.value(routed_net) != patched.value(net) or routed_enable != patched_enable:
                sys.exit(f"eco_cones: {instance}/{pin} changed, which is only handled at registers")
    for port in sorted(patched.outputs):
        if not inserted(port) and port in routed.driver and routed.value(port) != patched.value(port):
            sys.exit("eco_cones: an output port's cone changed, which is not handled: " + port)

    # nets of the routed netlist by value, the first found that no buffer drives
    routed_by_value = {}
    for net in sorted(routed.driver) + sorted(routed.inputs):
        instance = routed.driver.get(net, (None, None))[0]
        buffered = instance is not None and re.match(r"(BUF|HB)", routed.instances[instance][0]) is not None
        value = routed.value(net)
        if value not in routed_by_value or (routed_by_value[value][1] and not buffered):
            routed_by_value[value] = (net, buffered)

    added_outputs = {}
    for base in added:
        master, connections = patched.instances[patched_sinks[base]]
        for pin, net in connections.items():
            if not patched.is_input(master, pin):
                added_outputs[net] = (base, pin)

    cells = {}
    order = []

    def existing(value):
        if value in routed_by_value:
            return ("net", routed_by_value[value][0])
        return None

    def copy(net):
        if net in added_outputs:
            base, pin = added_outputs[net]
            return ("register", base, pin)
        value = patched.value(net)
        if existing(value):
            return existing(value)
        if net in patched.inputs:
            return ("port", net)
        instance, pin = patched.driver[net]
        if patched.sequential(instance):
            sys.exit(f"eco_cones: {instance}/{pin} has a value that the routed netlist lacks")
        if instance not in cells:
            master, connections = patched.instances[instance]
            cells[instance] = None
            inputs = [(input_pin, copy(input_net)) for input_pin, input_net in sorted(connections.items())
                      if patched.is_input(master, input_pin)]
            outputs = [(output_pin, arguments.prefix + output_net)
                       for output_pin, output_net in sorted(connections.items())
                       if not patched.is_input(master, output_pin)]
            cells[instance] = (master, inputs, outputs)
            order.append(instance)
        return ("new", arguments.prefix + net)

    own_by_value = {}

    def cell(name, master, inputs, value):
        """A cell of the patch's own, unless a net has its value already."""
        if existing(value):
            return existing(value)
        if value not in own_by_value:
            cells[name] = (master, inputs, [("Y", arguments.prefix + name + "_y")])
            order.append(name)
            own_by_value[value] = ("new", arguments.prefix + name + "_y")
        return own_by_value[value]

    # A register that the patched netlist clock-gates and the layout does not takes the hold in
    # its data: D = enable ? new : state.
    sinks = []
    for base, pin, net, enable in changed:
        source = copy(net)
        if enable != MASK:
            label = re.sub(r"\W", "_", base)
            enable_net = patched_enable_net(patched, patched_sinks[base], held)
            enable_source = copy(enable_net)
            enable_value = patched.value(enable_net)
            if enable_value != enable:
                sys.exit(f"eco_cones: the enable of {base} is not one clock gate's")
            state_source = cell(f"{label}_state", "INVx1_ASAP7_75t_R", [("A", ("register", base, "QN"))],
                                state(base))
            hold_source = cell(f"{label}_hold", "INVx1_ASAP7_75t_R", [("A", enable_source)], MASK ^ enable)
            next_value = (enable & patched.value(net)) | ((MASK ^ enable) & state(base))
            source = cell(f"{label}_next", "AO22x1_ASAP7_75t_R",
                          [("A1", enable_source), ("A2", source), ("B1", hold_source), ("B2", state_source)],
                          next_value)
        sinks.append((base, pin, source))

    def clock_reference(base):
        """A register of the layout on the same clock, ungated in both netlists, for an added
        register's clock pin: the one whose name shares the most with the added one's."""
        clock = patched.instances[patched_sinks[base]][1]["CLK"]
        best = None
        for other, instance in routed_sinks.items():
            master, connections = patched.instances[patched_sinks[other]]
            routed_connections = routed.instances[instance][1]
            if not master.startswith(("DFF", "SDF")) or connections.get("CLK") != clock:
                continue
            if clock_enable(routed, routed_connections["CLK"], held) != MASK:
                continue
            shared = len(os.path.commonprefix([base, other]))
            if best is None or shared > best[0]:
                best = (shared, instance)
        if best is None:
            sys.exit(f"eco_cones: no ungated register of the layout on the clock of {base}")
        return best[1]

    with open(arguments.output, "w") as output:
        output.write(f"# generated by flow/int_sink_eco1/eco_cones.py from {arguments.routed} "
                     f"and {arguments.patched}\n")
        output.write("set eco_added_registers [list")
        for base in added:
            master, connections = patched.instances[patched_sinks[base]]
            reference = clock_reference(base)
            output.write(f" \\\n    [list {braced(patched_sinks[base])} {master} {braced(base)}"
                         f" {braced(reference)}]")
        output.write("]\n")
        output.write("set eco_cells [list")
        for instance in order:
            master, inputs, outputs = cells[instance]
            input_words = " ".join(f"{pin} {braced(' '.join(source))}" for pin, source in inputs)
            output_words = " ".join(f"{pin} {braced(net)}" for pin, net in outputs)
            output.write(f" \\\n    [list {braced(arguments.prefix + instance)} {master}"
                         f" [list {input_words}] [list {output_words}]]")
        output.write("]\n")
        output.write("set eco_sinks [list")
        for base, pin, source in sinks:
            name = routed_sinks.get(base, patched_sinks[base])
            output.write(f" \\\n    [list {braced(name)} {pin} {braced(' '.join(source))}]")
        output.write("]\n")

    print(f"eco_cones: {len(added)} registers added, {len(changed)} register inputs with a new cone, "
          f"{len(order)} cells in the new cones")
    for base, pin, source in sinks:
        print(f"eco_cones: {base}/{pin} from {' '.join(source)}")
    for instance in order:
        master, inputs, outputs = cells[instance]
        print(f"eco_cones: cell {arguments.prefix + instance} {master} "
              + " ".join(f"{pin}={' '.join(source)}" for pin, source in inputs))


def patched_enable_net(netlist, instance, held):
    """The enable net of the one clock gate that clocks a register."""
    master, connections = netlist.instances[instance]
    net = connections["CLK"]
    gates = []
    while net in netlist.driver:
        driver, pin = netlist.driver[net]
        driver_master, driver_connections = netlist.instances[driver]
        if driver_master.startswith("ICG"):
            if "SE" in driver_connections and not held(driver_connections["SE"]) \
                    and netlist.value(driver_connections["SE"]) != 0:
                sys.exit(f"eco_cones: clock gate {driver} has a test enable that is not held")
            gates.append(driver_connections["ENA"])
            net = driver_connections["CLK"]
        elif re.match(r"(BUF|INV|CKINV|HB)", driver_master):
            net = driver_connections["A"]
        else:
            break
    if len(gates) != 1:
        sys.exit(f"eco_cones: {instance} is behind {len(gates)} clock gates, which is not handled")
    return gates[0]


if __name__ == "__main__":
    main()
