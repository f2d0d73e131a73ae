import argparse
import filecmp
import os
import re
import sys

LIMIT = 0.35
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


def read_netlist(path):
    """Masters of the instances of each module of a netlist, as {module: [master]}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    # escaped names end at white space and may hold any other character
    text = re.sub(r"\\\S+", "ESCAPED", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module] = []
            continue
        if words[0] in DECLARATIONS:
            continue
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?([A-Za-z_][\w$\[\]\.]*|ESCAPED)\s*\(",
                         " ".join(words), re.S)
        if module is None or not found:
            raise ValueError(f"{path}: statement not understood: {' '.join(words)[:80]}")
        modules[module].append(found.group(1))
    return modules


def count(masters, hierarchical, macros, label):
    """Standard cells by flavor, and the masters that are neither cells nor known blocks."""
    flavors = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    physical = 0
    unknown = set()
    for master in masters:
        flavor = FLAVOR.search(master)
        if flavor and PHYSICAL.match(master):
            physical += 1
        elif flavor:
            flavors[flavor.group(1)] += 1
        elif master not in hierarchical and master not in macros:
            unknown.add(master)
    if unknown:
        raise ValueError(f"{label}: masters that are neither cells, macros nor partitions: {sorted(unknown)[:5]}")
    return flavors, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--partition-module", required=True)
    parser.add_argument("--macros", default="", help="names of the memory macros, by commas")
    parser.add_argument("--top-layout", help="the top's layout, which its netlist must not predate")
    parser.add_argument("--partition-layout", help="the partition's layout, which its netlist must not predate")
    parser.add_argument("--top-limit", type=float, help="a tighter SLVT share for the top level alone (percent)")
    arguments = parser.parse_args()
    if arguments.top_limit is not None and not 0 <= arguments.top_limit <= 100:
        print(f"vt_share: --top-limit {arguments.top_limit} is not a share in percent")
        return 2
    macros = set(filter(None, arguments.macros.split(",")))

    for netlist, layout in ((arguments.top, arguments.top_layout), (arguments.partition, arguments.partition_layout)):
        if not layout or not os.path.exists(netlist) or os.path.getmtime(netlist) >= os.path.getmtime(layout):
            continue
        exported = os.path.join(os.path.dirname(netlist), "final.def")
        if not os.path.exists(exported) or not filecmp.cmp(layout, exported, shallow=False):
            print(f"vt_share: {netlist} is older than {layout}: run that level's sign-off again")
            return 2

    try:
        top = read_netlist(arguments.top)
        partition = read_netlist(arguments.partition)
    except (OSError, ValueError) as error:
        print(f"vt_share: {error}")
        return 2
    if arguments.top_module not in top or arguments.partition_module not in partition:
        print(f"vt_share: {arguments.top_module} or {arguments.partition_module} is not in the netlists")
        return 2
    hierarchical = {arguments.partition_module}

    try:
        levels = {
            arguments.top_module: count(top[arguments.top_module], hierarchical, macros, arguments.top),
            arguments.partition_module: count(partition[arguments.partition_module], hierarchical,
                                              macros, arguments.partition),
        }
    except ValueError as error:
        print(f"vt_share: {error}")
        return 2
    placements = sum(1 for master in top[arguments.top_module] if master == arguments.partition_module)
    if placements == 0:
        print(f"vt_share: {arguments.top} places no {arguments.partition_module}")
        return 2

    flat = {flavor: levels[arguments.top_module][0][flavor] + placements * levels[arguments.partition_module][0][flavor]
            for flavor in levels[arguments.top_module][0]}
    rows = [(arguments.top_module, levels[arguments.top_module][0]),
            (arguments.partition_module, levels[arguments.partition_module][0]),
            (f"flat ({arguments.top_module} and {placements} x {arguments.partition_module})", flat)]

    over = []
    top_over = None
    print(f"{'level':<40} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for label, flavors in rows:
        cells = sum(flavors.values())
        if cells == 0:
            print(f"vt_share: {label} has no standard cells")
            return 2
        share = flavors["SL"] / cells
        print(f"{label:<40} {cells:>8} {flavors['L']:>8} {flavors['R']:>8} {flavors['SL']:>8} {100 * share:>10.1f}%")
        if share > LIMIT:
            over.append(f"{label} {100 * share:.1f}%")
        if label == arguments.top_module and arguments.top_limit is not None and 100 * share > arguments.top_limit:
            top_over = f"{label} {100 * share:.2f}%"
    for label, (flavors, physical) in levels.items():
        if physical:
            print(f"{label}: {physical} tap, fill and decap cells left out")
    if over:
        print(f"SLVT CHECK FAIL: above {100 * LIMIT:.0f}% in {', '.join(over)}")
    if top_over:
        print(f"SLVT CHECK FAIL: above {arguments.top_limit:g}% in {top_over}, the top's bound")
    if over or top_over:
        return 1
    if arguments.top_limit is not None:
        print(f"SLVT CHECK PASS: at most {100 * LIMIT:.0f}% at every level and {arguments.top_limit:g}% in {arguments.top_module}")
    else:
        print(f"SLVT CHECK PASS: at most {100 * LIMIT:.0f}% at every level")
    return 0


sys.exit(main())
