import argparse
import re
import sys

import spare_cells

# Writes a copy of a DEF with spare islands, changed as one case file says:
#   float INST PIN        the pin leaves its tie net and is left on no net
#   functional INST PIN   the pin leaves its tie net for the net that the nearest register drives
#   remove UNIT           every island of the unit goes, with its tie nets
# or, with --used, rewired as an ECO's table of used spares says.
# Routing is left as it was, since the spare check reads only the connections.


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_case(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "Expected:":
                continue
            if (fields[0] in ("float", "functional") and len(fields) == 3) or (fields[0] == "remove" and len(fields) == 2):
                changes.append(fields)
            else:
                raise spare_cells.InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not changes:
        raise spare_cells.InputError(f"{path} names no change")
    return changes


def spans(lines, section):
    """Line ranges of the statements of a section, with the index of its header line."""
    header = next((index for index, line in enumerate(lines) if line.split()[:1] == [section]), None)
    if header is None:
        raise spare_cells.InputError(f"no {section} section")
    found = []
    start = None
    index = header + 1
    while lines[index].split()[:2] != ["END", section]:
        if start is None and lines[index].lstrip().startswith("- "):
            start = index
        if start is not None and lines[index].rstrip().endswith(";"):
            found.append((start, index + 1))
            start = None
        index += 1
    return header, found


def statement_name(lines, span):
    return spare_cells.plain(lines[span[0]].split()[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--case")
    source.add_argument("--used")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.used:
            table = spare_cells.read_used(arguments.used)
            changes = [["use", name, row] for name, row in sorted(table.items(), key=lambda item: item[1]["line"])]
        else:
            changes = read_case(arguments.case)
        macros = spare_cells.read_lef(arguments.lef)
        layout = spare_cells.read_def(arguments.layout)
    except (OSError, spare_cells.InputError) as error:
        print(f"spare_mutate: {error}")
        return 2
    with open(arguments.layout) as handle:
        lines = handle.readlines()
    _, net_spans = spans(lines, "NETS")
    net_span = {statement_name(lines, span): span for span in net_spans}
    pin_net = {pin: net for net, entry in layout["nets"].items() for pin in entry["pins"]}
    dropped = set()
    added = {}

    def put_on(inst, pin, net):
        if net not in net_span:
            added.setdefault(net, []).append((inst, pin))
            return
        start, _ = net_span[net]
        head = lines[start].split(" ( ", 1)
        if len(head) != 2:
            raise spare_cells.InputError(f"net {net} has no connection on its first line")
        lines[start] = f"{head[0]} ( {escaped(inst)} {escaped(pin)} ) ( {head[1]}"

    def take_off(inst, pin):
        net = pin_net.get((inst, pin))
        if net is None:
            raise spare_cells.InputError(f"{inst}/{pin} is on no net")
        start, end = net_span[net]
        group = re.compile(r"\( " + re.escape(escaped(inst)) + " " + re.escape(escaped(pin)) + r" \) ?")
        for index in range(start, end):
            if group.search(lines[index]):
                lines[index] = group.sub("", lines[index], count=1)
                return net
        raise spare_cells.InputError(f"{inst}/{pin} is not written in net {net}")

    try:
        for change in changes:
            if change[0] == "use":
                name, row = change[1:]
                if name not in layout["components"]:
                    raise spare_cells.InputError(f"no component {name}")
                for pin, value in row["pins"].items():
                    if value == "@high":
                        # the tie-high cell is open until its own row is applied, so its net comes from the table
                        tie = table.get(f"spare_{row['island']}_tiehi", {"pins": {}})
                        outputs = [net for net in tie["pins"].values() if net]
                        target = outputs[0] if outputs else None
                        problem = None if outputs else "the table gives no net for the tie-high cell"
                    else:
                        target, problem = spare_cells.resolve(layout, macros, pin_net, row["island"], value)
                    if problem:
                        raise spare_cells.InputError(f"{name}/{pin}: {value} names no net, since {problem}")
                    current = pin_net.get((name, pin))
                    if current == target:
                        continue
                    if current is not None:
                        take_off(name, pin)
                    if target is not None:
                        put_on(name, pin, target)
                    print(f"spare_mutate: {name}/{pin} moved from {current or 'no net'} to {target or 'no net'}")
            elif change[0] == "float":
                inst, pin = change[1:]
                net = take_off(inst, pin)
                print(f"spare_mutate: {inst}/{pin} taken off {net}, now on no net")
            elif change[0] == "functional":
                inst, pin = change[1:]
                if inst not in layout["components"]:
                    raise spare_cells.InputError(f"no component {inst}")
                place = spare_cells.centre(layout, macros, inst)
                registers = [name for name, component in layout["components"].items()
                             if spare_cells.REGISTER.match(component["master"]) and not name.startswith("spare_")]
                register = min(registers, key=lambda name: spare_cells.manhattan(place, spare_cells.centre(layout, macros, name)))
                master = macros[layout["components"][register]["master"]]
                outputs = [name for name in spare_cells.signal_pins(master, ("OUTPUT",)) if (register, name) in pin_net]
                if not outputs:
                    raise spare_cells.InputError(f"{register} drives no net")
                target = pin_net[(register, outputs[0])]
                net = take_off(inst, pin)
                start, _ = net_span[target]
                head = lines[start].split(" ( ", 1)
                if len(head) != 2:
                    raise spare_cells.InputError(f"net {target} has no connection on its first line")
                lines[start] = f"{head[0]} ( {inst} {pin} ) ( {head[1]}"
                print(f"spare_mutate: {inst}/{pin} moved from {net} to {target}, driven by {register}/{outputs[0]}")
            else:
                unit = change[1]
                pattern = re.compile(rf"spare_{re.escape(unit)}_\d+_")
                names = {name for name in layout["components"] if pattern.match(name)}
                if not names:
                    raise spare_cells.InputError(f"no island of unit {unit}")
                nets = {name for name in layout["nets"] if pattern.match(name) and name.endswith("_tielo_net")}
                for pin, net in list(pin_net.items()):
                    if pin[0] in names and net not in nets:
                        take_off(*pin)
                for name in nets:
                    dropped.update(range(*net_span[name]))
                header, component_spans = spans(lines, "COMPONENTS")
                for span in component_spans:
                    if statement_name(lines, span) in names:
                        dropped.update(range(*span))
                lines[header] = f"COMPONENTS {len(layout['components']) - len(names)} ;\n"
                net_header, _ = spans(lines, "NETS")
                lines[net_header] = f"NETS {len(layout['nets']) - len(nets)} ;\n"
                special = [index for index, line in enumerate(lines) if line.split()[:1] == ["SPECIALNETS"]]
                if special:
                    _, special_spans = spans(lines, "SPECIALNETS")
                    for start, end in special_spans:
                        for index in range(start, end):
                            if "spare_" in lines[index]:
                                lines[index] = re.sub(r"\( (spare_\S+) \S+ \) ?",
                                                      lambda found: "" if found.group(1) in names else found.group(0),
                                                      lines[index])
                print(f"spare_mutate: unit {unit}: {len(names)} spare cells and {len(nets)} tie nets removed")
    except spare_cells.InputError as error:
        print(f"spare_mutate: {error}")
        return 1

    if added:
        net_header, _ = spans(lines, "NETS")
        end = next(index for index in range(net_header, len(lines)) if lines[index].split()[:2] == ["END", "NETS"])
        written = ""
        for net, pins in sorted(added.items()):
            connections = " ".join(f"( {escaped(inst)} {escaped(pin)} )" for inst, pin in pins)
            written += f"    - {escaped(net)} {connections} + USE SIGNAL ;\n"
        lines[end] = written + lines[end]
        lines[net_header] = f"NETS {len(layout['nets']) + len(added)} ;\n"

    with open(arguments.output, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
