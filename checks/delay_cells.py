import argparse
import os
import re
import sys
from collections import Counter

DELAY_CELL = re.compile(r"^HB[1-4]xp67_ASAP7_75t_(L|R|SL|SRAM)$")
BUFFER = re.compile(r"^BUF")
# instance names that the hold repair gives its cells
HOLD_NAME = re.compile(r"^hold[0-9]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$\[\]\.]*|@\d+)\s*\(", re.S)


def read_instances(path, wanted):
    """Masters and names of the instances of one module of a netlist, as [(master, name)]."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)

    # Escaped names end at white space and may hold a semicolon, so they are set aside first and
    # stand as @N, which no plain name can be.
    escaped = []

    def set_aside(match):
        escaped.append(match.group(0)[1:])
        return f" @{len(escaped) - 1} "

    text = re.sub(r"\\\S+", set_aside, text)

    instances = None
    module = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            if len(words) < 2:
                raise ValueError(f"{path}: module without a name")
            module = words[1].split("(")[0]
            if module == wanted:
                if instances is not None:
                    raise ValueError(f"{path}: module {wanted} is defined twice")
                instances = []
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(words)[:80]}")
        if words[0] in DECLARATIONS or module != wanted:
            continue
        found = INSTANCE.match(" ".join(words))
        if not found:
            raise ValueError(f"{path}: statement not understood: {' '.join(words)[:80]}")
        name = found.group(2)
        if name.startswith("@"):
            name = escaped[int(name[1:])]
        instances.append((found.group(1), name))
    if module is not None:
        raise ValueError(f"{path}: module {module} has no endmodule")
    if instances is None:
        raise ValueError(f"{path}: no module {wanted}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--module", default="int_sink", help="the top's module, whose own cells are counted")
    parser.add_argument("--max", type=int, required=True, help="most delay cells allowed in the module")
    parser.add_argument("--layout", help="the layout written with the netlist, which the netlist must not predate")
    arguments = parser.parse_args()

    if arguments.max < 0:
        print(f"delay_cells: --max {arguments.max} is negative")
        return 2
    if arguments.layout:
        if not os.path.exists(arguments.layout):
            print(f"delay_cells: no layout {arguments.layout}")
            return 2
        if os.path.exists(arguments.netlist) and os.path.getmtime(arguments.netlist) < os.path.getmtime(arguments.layout):
            print(f"delay_cells: {arguments.netlist} is older than {arguments.layout}: the final step has not finished")
            return 2
    try:
        instances = read_instances(arguments.netlist, arguments.module)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"delay_cells: {error}")
        return 2
    if not instances:
        print(f"delay_cells: {arguments.module} in {arguments.netlist} has no cells")
        return 2

    delay = Counter(master for master, _ in instances if DELAY_CELL.match(master))
    hold_named = Counter(master for master, name in instances
                         if HOLD_NAME.match(name) and not DELAY_CELL.match(master))
    # Cells that the hold repair inserted with another master count as delay cells too.
    total = sum(delay.values()) + sum(hold_named.values())

    print(f"delay cells in {arguments.module} of {arguments.netlist}, {len(instances)} cells in all")
    print(f"{'master':<24} {'cells':>8}")
    for master in sorted(delay):
        print(f"{master:<24} {delay[master]:>8}")
    print(f"{'total':<24} {sum(delay.values()):>8}")

    print("other cells that the hold repair inserted")
    print(f"{'master':<24} {'cells':>8}")
    for master in sorted(hold_named):
        print(f"{master:<24} {hold_named[master]:>8}")
    buffers = sum(count for master, count in hold_named.items() if BUFFER.match(master))
    print(f"{'total':<24} {sum(hold_named.values()):>8}, {buffers} of them buffers")
    print(f"delay cells and hold repair's other cells: {total}")

    if total > arguments.max:
        print(f"DELAY CELLS FAIL: {total} in {arguments.module}, above {arguments.max}")
        return 1
    print(f"DELAY CELLS PASS: {total} in {arguments.module}, at most {arguments.max}")
    return 0


sys.exit(main())
