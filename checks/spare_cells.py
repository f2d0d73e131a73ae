import argparse
import re
import sys
from collections import Counter, defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
TIE = re.compile(r"^TIE(LO|HI)x\w+_ASAP7_75t_(L|R|SL)$")
# cells through which a clock is followed from a spare's net to the registers it reaches
CLOCK_PATH = re.compile(r"^(BUF|INV|HB[1-4]xp67|ICG|CKINV)")
SPARE = "spare_"

findings = []


class InputError(Exception):
    pass


def fail(text):
    findings.append(text)
    print(f"spares: FAIL {text}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# plan and chain files

def data_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                yield number, line.split()


def count_field(path, number, text, minimum):
    if not text.isdigit() or int(text) < minimum:
        raise InputError(f"{path}:{number}: bad count {text}")
    return int(text)


def read_kinds(path):
    kinds = []
    ties = {}
    for number, fields in data_lines(path):
        if fields[0] == "kind" and len(fields) == 4:
            kinds.append((fields[1], fields[2], count_field(path, number, fields[3], 1)))
        elif fields[0] == "tie" and len(fields) == 3 and fields[1] in ("low", "high"):
            ties[fields[1]] = fields[2]
        else:
            raise InputError(f"{path}:{number}: unparsed line: {' '.join(fields)}")
    if not kinds or sorted(ties) != ["high", "low"]:
        raise InputError(f"{path} names no kinds or not both tie cells")
    if len({name for name, _, _ in kinds}) != len(kinds):
        raise InputError(f"{path} names a kind twice")
    return kinds, ties


def read_config(path):
    units = []
    gap = 0
    distance = None
    for number, fields in data_lines(path):
        if fields[0] == "unit" and len(fields) == 4:
            units.append((fields[1], fields[2], count_field(path, number, fields[3], 1)))
        elif fields[0] == "gap" and len(fields) == 2:
            gap = count_field(path, number, fields[1], 0)
        elif fields[0] == "distance" and len(fields) == 2:
            try:
                distance = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: bad distance {fields[1]}")
        else:
            raise InputError(f"{path}:{number}: unparsed line: {' '.join(fields)}")
    if not units or distance is None:
        raise InputError(f"{path} names no units or no distance")
    if "gap" in [name for name, _, _ in units]:
        raise InputError(f"{path}: a unit may not be named gap")
    return units, gap, distance


def read_chains(path):
    """Every element named in a scan chain file, partition entries also by their instance."""
    elements = set()
    for number, fields in data_lines(path):
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in ("0", "1"):
            raise InputError(f"{path}:{number}: unparsed line: {' '.join(fields)}")
        elements.add(fields[2])
        if fields[1] == "partition":
            elements.add(fields[2].split("/")[0])
    if not elements:
        raise InputError(f"{path} lists no chain")
    return elements


def read_used(path):
    """Rows of an ECO's table of used spares and rewired cells, by instance."""
    rows = {}
    for number, fields in data_lines(path):
        line = " ".join(fields)
        if "--" not in fields:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        split = fields.index("--")
        head = fields[:split]
        if len(head) < 5 or head[0] not in ("spare", "rewire") or split == len(fields) - 1:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        kind, name, island, distance = head[:4]
        pins = {}
        for item in head[4:]:
            pin, equals, net = item.partition("=")
            if not equals or not pin or not net or "=" in net or pin in pins:
                raise InputError(f"{path}:{number}: unparsed pin {item}")
            pins[pin] = None if net == "-" else net
        if kind == "spare":
            try:
                distance = float(distance)
            except ValueError:
                raise InputError(f"{path}:{number}: bad distance {distance}")
            if island == "-":
                raise InputError(f"{path}:{number}: a spare row names no island")
        elif island != "-" or distance != "-" or {"@low", "@high"} & set(pins.values()):
            raise InputError(f"{path}:{number}: a rewire row takes no island, distance or tie net")
        if name in rows:
            raise InputError(f"{path}:{number}: {name} has a second row")
        rows[name] = {"kind": kind, "island": island, "distance": distance, "pins": pins, "line": number}
    if not rows:
        raise InputError(f"{path} has no row")
    return rows


# LEF

def read_lef(paths):
    """Size, class and pins (direction, use, port rectangles) of every macro."""
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"{path} can't be read ({error.strerror})")
        with handle:
            macro = pin = None
            state = "outside"
            layer = None
            for number, line in enumerate(handle, 1):
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                word = fields[0]
                if state == "outside":
                    if word == "PROPERTYDEFINITIONS":
                        state = "properties"
                    elif word == "MACRO":
                        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
                        macros[fields[1]] = macro
                        name = fields[1]
                        state = "macro"
                elif state == "macro":
                    if word == "END" and len(fields) > 1 and fields[1] == name:
                        if macro["size"] is None:
                            raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                        state = "outside"
                    elif word == "CLASS":
                        macro["class"] = fields[1]
                    elif word == "SIZE":
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    elif word == "ORIGIN":
                        macro["origin"] = (float(fields[1]), float(fields[2]))
                    elif word == "PIN":
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        macro["pins"][fields[1]] = pin
                        pin_name = fields[1]
                        state = "pin"
                    elif word == "OBS":
                        state = "obs"
                elif state == "pin":
                    if word == "END" and len(fields) > 1 and fields[1] == pin_name:
                        state = "macro"
                    elif word == "DIRECTION":
                        pin["direction"] = fields[1]
                    elif word == "USE":
                        pin["use"] = fields[1]
                    elif word == "PORT":
                        state = "port"
                elif state == "port":
                    if word == "END":
                        state = "pin"
                    elif word == "LAYER":
                        layer = fields[1]
                    elif word == "RECT":
                        values = [float(value) for value in fields[1:] if re.fullmatch(r"-?[\d.]+", value)]
                        if len(values) != 4:
                            raise InputError(f"{path}:{number}: unparsed RECT")
                        pin["rects"].append((layer, *values))
                elif state == "obs" and word == "END":
                    state = "macro"
                elif state == "properties" and fields[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    state = "outside"
            if state != "outside":
                raise InputError(f"{path}: ends inside {state}")
    return macros


# DEF

def statements(lines, path):
    """Token lists of the statements of one DEF section, each from '-' to ';'."""
    current = None
    for number, line in lines:
        for token in line.split():
            if token == ";" or (token.endswith(";") and not token.endswith("\\;")):
                if current is None:
                    raise InputError(f"{path}:{number}: ';' outside a statement")
                if token != ";":
                    current.append(token[:-1])
                yield current
                current = None
            elif current is None:
                if token != "-":
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                current = []
            else:
                current.append(token)
    if current is not None:
        raise InputError(f"{path}: section ends inside a statement")


def connections(tokens, path, name):
    """The (instance, pin) groups ahead of the first '+', and the index of that '+'."""
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise InputError(f"{path}: net {name}: unparsed connection at {tokens[index]}")
        end = tokens.index(")", index)
        group = tokens[index + 1:end]
        if len(group) < 2 or (len(group) > 2 and group[2] != "+"):
            raise InputError(f"{path}: net {name}: unparsed connection {' '.join(group)}")
        pins.append((plain(group[0]), plain(group[1])))
        index = end + 1
    return pins, index


def option(tokens, start, keyword):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == keyword and index + 2 < len(tokens):
            return tokens[index + 2]
    return None


def followpins(tokens, start):
    """Two-point FOLLOWPIN wires of a special net as (layer, half width, x0, x1, y)."""
    wires = []
    index = start
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer, width = tokens[index + 1], tokens[index + 2]
        index += 3
        shape = None
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else float(values[0])
            y = points[-1][1] if values[1] == "*" else float(values[1])
            points.append((x, y))
            index = end + 1
        if shape == "FOLLOWPIN" and len(points) == 2 and points[0][1] == points[1][1]:
            wires.append((layer, float(width) / 2, min(points[0][0], points[1][0]),
                          max(points[0][0], points[1][0]), points[0][1]))
    return wires


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "special": {}}
    sections = {}
    with handle:
        section = None
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = float(fields[3])
                elif fields[0] == "DIEAREA":
                    layout["die"] = " ".join(fields[1:])
                elif fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = fields[0]
                    sections[section] = {"count": int(fields[1]), "lines": []}
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            sections[section]["lines"].append((number, line))
        if section is not None:
            raise InputError(f"{path} ends inside {section}")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise InputError(f"{path} has no {needed} section")
    if layout["units"] is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")

    for tokens in statements(sections["COMPONENTS"]["lines"], path):
        if len(tokens) < 2:
            raise InputError(f"{path}: unparsed component {' '.join(tokens)}")
        component = {"master": tokens[1], "place": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                index = tokens.index(status)
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise InputError(f"{path}: component {tokens[0]}: unparsed place")
                component["place"] = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
        layout["components"][plain(tokens[0])] = component
    if len(layout["components"]) != sections["COMPONENTS"]["count"]:
        raise InputError(f"{path}: COMPONENTS announces {sections['COMPONENTS']['count']}, "
                         f"holds {len(layout['components'])}")

    for tokens in statements(sections.get("PINS", {"lines": []})["lines"], path):
        direction = option(tokens, 0, "DIRECTION")
        layout["pins"][plain(tokens[0])] = direction or "INPUT"

    for tokens in statements(sections["NETS"]["lines"], path):
        name = plain(tokens[0])
        pins, rest = connections(tokens[1:], path, name)
        layout["nets"][name] = {"pins": pins, "use": option(tokens, rest + 1, "USE") or "SIGNAL"}
    if len(layout["nets"]) != sections["NETS"]["count"]:
        raise InputError(f"{path}: NETS announces {sections['NETS']['count']}, holds {len(layout['nets'])}")

    for tokens in statements(sections.get("SPECIALNETS", {"lines": []})["lines"], path):
        name = plain(tokens[0])
        pins, rest = connections(tokens[1:], path, name)
        layout["special"][name] = {"pins": pins, "use": option(tokens, rest + 1, "USE"),
                                   "followpins": followpins(tokens, rest + 1)}

    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            if inst != "PIN" and inst not in layout["components"]:
                raise InputError(f"{path}: net {net} names no component {inst}")
    return layout


def check_pins(layout, macros):
    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            if inst != "PIN" and pin not in macros[layout["components"][inst]["master"]]["pins"]:
                raise InputError(f"net {net}: {layout['components'][inst]['master']} has no pin {pin}")


# geometry

def oriented_size(macro, orientation):
    width, height = macro["size"]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def centre(layout, macros, name):
    component = layout["components"][name]
    x, y, orientation = component["place"]
    width, height = oriented_size(macros[component["master"]], orientation)
    scale = layout["units"]
    return x / scale + width / 2, y / scale + height / 2


def box(layout, macros, name):
    component = layout["components"][name]
    x, y, orientation = component["place"]
    width, height = oriented_size(macros[component["master"]], orientation)
    x, y = x / layout["units"], y / layout["units"]
    return x, y, x + width, y + height


def placed_rect(layout, macros, name, rect):
    """A pin rectangle of a placed cell in um, for the orientations that rows take."""
    component = layout["components"][name]
    x, y, orientation = component["place"]
    x, y = x / layout["units"], y / layout["units"]
    macro = macros[component["master"]]
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    layer, x0, y0, x1, y1 = rect
    x0, x1 = x0 + origin_x, x1 + origin_x
    y0, y1 = y0 + origin_y, y1 + origin_y
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "S", "FN", "FS"):
        raise InputError(f"{name}: orientation {orientation} is not a row orientation")
    return layer, x + x0, y + y0, x + x1, y + y1


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# checks

def expected_spares(kinds, ties, units, gap):
    """Plan name of every spare instance: island, kind and master."""
    islands = [f"spare_{name}_{k}" for name, _, count in units for k in range(count)]
    islands += [f"spare_gap_{k}" for k in range(gap)]
    expected = {}
    for island in islands:
        for kind, master, count in kinds:
            for i in range(count):
                expected[f"{island}_{kind}{i}"] = (island, kind, master)
        expected[f"{island}_tielo"] = (island, "tielo", ties["low"])
        expected[f"{island}_tiehi"] = (island, "tiehi", ties["high"])
    return islands, expected


def check_counts(layout, islands, expected, kinds):
    present = {name for name in layout["components"] if name.startswith(SPARE)}
    for name in sorted(present - set(expected)):
        fail(f"count: {name} ({layout['components'][name]['master']}) is not in the plan")
    missing = defaultdict(list)
    for name in set(expected) - present:
        missing[expected[name][0]].append(name)
    for island in islands:
        names = missing.get(island, [])
        if not names:
            continue
        if len(names) == sum(1 for value in expected.values() if value[0] == island):
            fail(f"count: island {island} is missing ({len(names)} cells)")
        else:
            for name in sorted(names):
                fail(f"count: {name} is missing")
    for name in sorted(present & set(expected)):
        master = layout["components"][name]["master"]
        if master != expected[name][2]:
            fail(f"count: {name} is {master}, the plan has {expected[name][2]}")
    found = Counter(expected[name][1] for name in present & set(expected)
                    if layout["components"][name]["master"] == expected[name][2])
    planned = Counter(value[1] for value in expected.values())
    order = [kind for kind, _, _ in kinds] + ["tielo", "tiehi"]
    print("spares: count by kind, found of planned: "
          + ", ".join(f"{kind} {found[kind]} of {planned[kind]}" for kind in order))
    return present


def pin_owner(layout, macros, inst, pin):
    master = macros[layout["components"][inst]["master"]] if inst != "PIN" else None
    return master["pins"].get(pin) if master else None


def drivers(layout, macros, net):
    found = []
    for inst, pin in layout["nets"][net]["pins"]:
        if inst == "PIN":
            if layout["pins"].get(pin, "INPUT") in ("INPUT", "INOUT"):
                found.append((inst, pin))
            continue
        lef_pin = pin_owner(layout, macros, inst, pin)
        if lef_pin is None:
            raise InputError(f"net {net}: {inst} has no pin {pin}")
        if lef_pin["direction"] in ("OUTPUT", "INOUT"):
            found.append((inst, pin))
    return found


def signal_pins(macro, directions):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] in directions and pin["use"] in ("SIGNAL", "CLOCK")]


def net_of_pins(layout):
    pin_net = {}
    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net
    return pin_net


def check_connections(layout, macros, spares, expected, used, table):
    pin_net = net_of_pins(layout)
    unlisted = ", and the table of used spares does not list it" if table else ""
    tied = open_outputs = 0
    touched = set()
    for name in sorted(spares - used):
        master = macros[layout["components"][name]["master"]]
        island = expected[name][0] if name in expected else None
        tie = TIE.match(layout["components"][name]["master"])
        for pin in signal_pins(master, ("INPUT", "INOUT")):
            net = pin_net.get((name, pin))
            if net is None:
                fail(f"input: {name}/{pin} is floating{unlisted}")
                continue
            touched.add(net)
            sources = drivers(layout, macros, net)
            if not sources:
                fail(f"input: {name}/{pin} is on net {net}, which has no driver{unlisted}")
                continue
            functional = [source for source in sources if source[0] == "PIN" or not
                          TIE.match(layout["components"][source[0]]["master"])]
            if functional:
                inst, source_pin = functional[0]
                fail(f"input: {name}/{pin} is on a functional net {net}, driven by {inst}/{source_pin}{unlisted}")
                continue
            if len(sources) > 1:
                fail(f"input: {name}/{pin} is on net {net} with {len(sources)} drivers{unlisted}")
            elif island and sources[0][0] != f"{island}_tielo":
                fail(f"input: {name}/{pin} is tied by {sources[0][0]}, not by its own island's tie-low cell{unlisted}")
            tied += 1
        for pin in signal_pins(master, ("OUTPUT",)):
            net = pin_net.get((name, pin))
            if net is None:
                open_outputs += not tie
                continue
            touched.add(net)
            others = [entry for entry in layout["nets"][net]["pins"] if entry != (name, pin)]
            if tie and tie.group(1) == "HI" and others:
                inst, load = others[0]
                fail(f"tie: {name} drives net {net} with {len(others)} other pins ({inst}/{load}), "
                     f"but a free tie-high cell stays open{unlisted}")
            elif tie:
                for inst, load in others:
                    spare_input = (inst != "PIN" and inst in spares and inst in expected
                                   and not TIE.match(layout["components"][inst]["master"])
                                   and pin_owner(layout, macros, inst, load)["direction"] == "INPUT")
                    if not spare_input:
                        fail(f"tie: {name} drives {inst}/{load}, which is not a spare input{unlisted}")
                    elif island and expected[inst][0] != island:
                        fail(f"tie: {name} drives {inst}/{load} of another island")
            elif others:
                inst, load = others[0]
                fail(f"output: {name}/{pin} drives net {net} with {len(others)} other pins ({inst}/{load}){unlisted}")
            else:
                open_outputs += 1
    print(f"spares: {tied} free spare inputs tied, {open_outputs} free spare outputs open")

    widest = max(((box_span(layout, macros, names), island) for island, names in by_island(spares, expected).items()),
                  default=(0.0, None))
    largest = max(((len(layout["nets"][net]["pins"]), net) for net in touched), default=(0, None))
    print(f"spares: the widest island spans {widest[0]:.1f} um ({widest[1]}), "
          f"the largest spare net has {largest[0]} pins ({largest[1]})")
    return touched


def resolve(layout, macros, pin_net, island, net):
    """The net that a table entry names, with @low and @high read from the island's tie cells."""
    if net not in ("@low", "@high"):
        return net, None
    tie = f"spare_{island}_{'tielo' if net == '@low' else 'tiehi'}"
    if tie not in layout["components"]:
        return None, f"{net} of island {island}: there is no {tie}"
    outputs = signal_pins(macros[layout["components"][tie]["master"]], ("OUTPUT",))
    found = [pin_net[(tie, pin)] for pin in outputs if (tie, pin) in pin_net]
    if not found:
        return None, f"{net} of island {island}: {tie} is open"
    return found[0], None


def lower_left(layout, name):
    x, y, _ = layout["components"][name]["place"]
    return x / layout["units"], y / layout["units"]


def check_used(layout, macros, spares, expected, table, limit):
    """Every row of the table against the layout, and the distance of each used spare."""
    pin_net = net_of_pins(layout)
    listed = set()
    driven = {}
    wanted = {}
    for name, row in sorted(table.items(), key=lambda item: item[1]["line"]):
        where = f"used: {name}"
        if name not in layout["components"]:
            fail(f"{where}: no such cell in the layout")
            continue
        master = macros[layout["components"][name]["master"]]
        pins = signal_pins(master, ("INPUT", "INOUT", "OUTPUT"))
        if row["kind"] == "spare":
            if name not in expected:
                fail(f"{where}: not a spare of the plan")
                continue
            if expected[name][0] != f"spare_{row['island']}":
                fail(f"{where}: is in {expected[name][0]}, the table has island {row['island']}")
                continue
            for pin in sorted(set(pins) - set(row["pins"])):
                fail(f"{where}: the table gives no net for {pin}")
        elif name in expected or name.startswith(SPARE):
            fail(f"{where}: a rewire row names a spare")
            continue
        for pin, value in row["pins"].items():
            if pin not in pins:
                fail(f"{where}: {layout['components'][name]['master']} has no signal pin {pin}")
                continue
            net, problem = resolve(layout, macros, pin_net, row["island"], value) if value else (None, None)
            if problem:
                fail(f"{where}: {pin}={value} names no net, since {problem}")
                continue
            listed.add((name, pin))
            wanted[(name, pin)] = net
            have = pin_net.get((name, pin))
            if have != net:
                if value is None:
                    shown = "leaves it open"
                elif value.startswith("@"):
                    shown = f"has {value} ({net})"
                else:
                    shown = f"has {value}"
                fail(f"{where}: {pin} is on {have or 'no net'}, the table {shown}")
                continue
            if net is None or row["kind"] != "spare":
                continue
            sources = drivers(layout, macros, net)
            if len(sources) != 1:
                fail(f"{where}: {pin} is on net {net} with {len(sources)} drivers")
            if master["pins"][pin]["direction"] == "OUTPUT":
                driven[net] = (name, pin)

    # every pin on a net that a used spare drives must be in the table
    for net, (name, pin) in sorted(driven.items()):
        for inst, load in layout["nets"][net]["pins"]:
            if (inst, load) not in listed or wanted[(inst, load)] != net:
                fail(f"used: net {net} of {name}/{pin} also reaches {inst}/{load}, which the table does not give")

    # An input reaches the driver of its net and an output its loads. Tie cells are not counted,
    # since they stand beside the spare.
    for name, row in sorted(table.items()):
        if row["kind"] != "spare" or name not in layout["components"] or name not in expected:
            continue
        if layout["components"][name]["place"] is None:
            fail(f"used: {name} is not placed")
            continue
        origin = lower_left(layout, name)
        farthest = (0.0, None)
        master = macros[layout["components"][name]["master"]]
        for pin in signal_pins(master, ("INPUT", "INOUT", "OUTPUT")):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            reached = set()
            if master["pins"][pin]["direction"] != "OUTPUT":
                reached.update(inst for inst, _ in drivers(layout, macros, net))
            if master["pins"][pin]["direction"] != "INPUT":
                reached.update(inst for inst, load in layout["nets"][net]["pins"]
                               if inst != "PIN" and pin_owner(layout, macros, inst, load)["direction"] != "OUTPUT")
            for inst in reached:
                if inst in ("PIN", name):
                    continue
                if TIE.match(layout["components"][inst]["master"]) or layout["components"][inst]["place"] is None:
                    continue
                farthest = max(farthest, (manhattan(origin, lower_left(layout, inst)), inst))
        reach, cell = farthest
        print(f"spares: used {name}: {reach:.1f} um to its farthest driver or load ({cell or 'none'}), "
              f"table {row['distance']:g} um")
        if abs(reach - row["distance"]) > 0.5:
            reached = f"is {reach:.1f} um from {cell}" if cell else "connects no cell"
            fail(f"used: {name} {reached}, the table has {row['distance']:g} um")
        if reach > limit:
            fail(f"used: {name} is {reach:.1f} um from {cell}, beyond the distance of {limit:g} um")
    return {name for name, row in table.items() if row["kind"] == "spare"}


def report_use(spares, expected, used, table, kinds):
    order = [kind for kind, _, _ in kinds] + ["tielo", "tiehi"]
    per_island = defaultdict(Counter)
    for name in used & spares:
        if name in expected:
            per_island[expected[name][0]][expected[name][1]] += 1
    for island, counts in sorted(per_island.items()):
        print(f"spares: used in {island}: " + ", ".join(f"{kind} {counts[kind]}" for kind in order if counts[kind]))
    rewired = sum(1 for row in table.values() if row["kind"] == "rewire")
    count = len(used & spares)
    print(f"spares: {count} spare{'s' * (count != 1)} used in {len(per_island)} island{'s' * (len(per_island) != 1)}, "
          f"{rewired} other cell{'s' * (rewired != 1)} rewired")
    free = Counter(expected[name][1] for name in spares - used if name in expected)
    print("spares: free by kind: " + ", ".join(f"{kind} {free[kind]}" for kind in order))


def by_island(spares, expected):
    islands = defaultdict(list)
    for name in spares:
        if name in expected:
            islands[expected[name][0]].append(name)
    return islands


def box_span(layout, macros, names):
    boxes = [box(layout, macros, name) for name in names if layout["components"][name]["place"]]
    if not boxes:
        return 0.0
    return (max(b[2] for b in boxes) - min(b[0] for b in boxes)) + (max(b[3] for b in boxes) - min(b[1] for b in boxes))


def check_scan(spares, chain_elements, chain_file):
    on_chain = sorted(spares & chain_elements)
    for name in on_chain:
        fail(f"scan: {name} is on a chain in {chain_file}")
    print(f"spares: {len(on_chain)} spares on the scan chains of {chain_file}")


def check_clock(layout, macros, spares, touched):
    loads = defaultdict(list)
    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            if inst != "PIN":
                loads[net].append((inst, pin))
    pin_net = {}
    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net
    for net in sorted(touched):
        if layout["nets"][net]["use"] == "CLOCK":
            fail(f"clock: spare net {net} has USE CLOCK")
            continue
        seen = {net}
        frontier = [net]
        reached = None
        while frontier and reached is None:
            following = []
            for current in frontier:
                for inst, pin in loads[current]:
                    master_name = layout["components"][inst]["master"]
                    lef_pin = macros[master_name]["pins"][pin]
                    if lef_pin["direction"] != "INPUT":
                        continue
                    if lef_pin["use"] == "CLOCK" and REGISTER.match(master_name) and inst not in spares:
                        reached = (inst, pin)
                        break
                    if CLOCK_PATH.match(master_name) and inst not in spares:
                        for output in signal_pins(macros[master_name], ("OUTPUT",)):
                            next_net = pin_net.get((inst, output))
                            if next_net and next_net not in seen:
                                seen.add(next_net)
                                following.append(next_net)
            frontier = following
        if reached:
            fail(f"clock: spare net {net} reaches the clock pin {reached[0]}/{reached[1]} of a register")


def check_supply(layout, macros, spares, supply):
    special = layout["special"]
    if supply not in special:
        fail(f"supply: the layout has no special net {supply}")
        return
    listed = defaultdict(set)
    wildcards = defaultdict(set)
    for net, entry in special.items():
        for inst, pin in entry["pins"]:
            if inst == "*":
                wildcards[pin].add(net)
            elif inst != "PIN":
                listed[(inst, pin)].add(net)
    rails = [wire for wire in special[supply]["followpins"]]
    blocks = [name for name, component in layout["components"].items()
              if macros[component["master"]]["class"] == "BLOCK" and component["place"]]
    block_boxes = [(name, box(layout, macros, name)) for name in blocks]
    connected = on_rail = 0
    for name in sorted(spares):
        master = macros[layout["components"][name]["master"]]
        power = [pin for pin, entry in master["pins"].items() if entry["use"] == "POWER"]
        if not power:
            raise InputError(f"{layout['components'][name]['master']} has no power pin")
        for pin in power:
            nets = listed.get((name, pin), set()) | wildcards.get(pin, set())
            if nets != {supply}:
                fail(f"supply: {name}/{pin} is on {' '.join(sorted(nets)) or 'no special net'}, not {supply} alone")
                continue
            connected += 1
            for rect in master["pins"][pin]["rects"]:
                layer, x0, y0, x1, y1 = placed_rect(layout, macros, name, rect)
                middle = (y0 + y1) / 2
                scale = layout["units"]
                spans = sorted((wire[2] / scale, wire[3] / scale) for wire in rails
                               if wire[0] == layer and abs(wire[4] / scale - middle) <= wire[1] / scale + 1e-6)
                covered = x0
                for start, end in spans:
                    if start <= covered + 1e-6:
                        covered = max(covered, end)
                if covered + 1e-6 < x1:
                    fail(f"supply: {name}/{pin} at ({x0:.3f}, {y0:.3f}) lies on no {supply} rail of {layer}")
                else:
                    on_rail += 1
        spare_box = box(layout, macros, name)
        for block, block_box in block_boxes:
            if (spare_box[0] < block_box[2] and block_box[0] < spare_box[2]
                    and spare_box[1] < block_box[3] and block_box[1] < spare_box[3]):
                fail(f"supply: {name} lies inside {block}")
    print(f"spares: {connected} spare power pins on {supply} in the special nets, {on_rail} pin shapes on its rails")


def check_distance(layout, macros, spares, expected, kinds, units, distance, used):
    registers = [name for name, component in layout["components"].items()
                 if REGISTER.match(component["master"]) and not name.startswith(SPARE)]
    if not registers:
        raise InputError("the layout has no register")
    unplaced = [name for name in registers + sorted(spares) if layout["components"][name]["place"] is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} registers or spares are not placed ({unplaced[0]})")
    places = {name: centre(layout, macros, name) for name in registers}
    excluded = ", used spares excluded" if used else ""
    for kind, _, _ in kinds:
        targets = [centre(layout, macros, name) for name in spares - used
                   if name in expected and expected[name][1] == kind]
        if not targets:
            fail(f"distance {kind}: no spare of this kind")
            continue
        worst = (-1.0, None)
        beyond = defaultdict(list)
        for name in registers:
            place = places[name]
            nearest = min(manhattan(place, target) for target in targets)
            if nearest > worst[0]:
                worst = (nearest, name)
            if nearest > distance:
                unit = next((unit for unit in units if name.startswith(unit[1])), None)
                beyond[unit].append((nearest, name))
        print(f"spares: distance {kind}: the farthest register is {worst[0]:.1f} um from one ({worst[1]}), "
              f"plan {distance:g} um{excluded}")
        for unit, far in sorted(beyond.items(), key=lambda item: item[0] or ("",)):
            farthest, register = max(far)
            label = f"of unit {unit[0]} ({unit[1]})" if unit else "of no unit"
            fail(f"distance {kind}: {len(far)} registers {label} beyond {distance:g} um, "
                 f"the farthest at {farthest:.1f} um ({register})")
    print(f"spares: {len(registers)} registers measured")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of one level with its spare islands")
    parser.add_argument("--kinds", required=True, help="spare kinds of an island")
    parser.add_argument("--config", required=True, help="the level's islands and distance")
    parser.add_argument("--chains", required=True, help="the level's scan chain file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, memories and partitions")
    parser.add_argument("--supply", help="supply net that every spare must be on")
    parser.add_argument("--used", help="an ECO's table of the spares that it uses and the cells that it rewires")
    arguments = parser.parse_args()

    try:
        kinds, ties = read_kinds(arguments.kinds)
        units, gap, distance = read_config(arguments.config)
        chain_elements = read_chains(arguments.chains)
        table = read_used(arguments.used) if arguments.used else {}
        macros = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        unknown = sorted({component["master"] for component in layout["components"].values()} - set(macros))
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown[:5])}")
        for master in [master for _, master, _ in kinds] + list(ties.values()):
            if master not in macros:
                raise InputError(f"no LEF for the plan's {master}")
        check_pins(layout, macros)

        islands, expected = expected_spares(kinds, ties, units, gap)
        print(f"spares: {arguments.layout}, plan of {len(islands)} islands of {len(expected) // len(islands)} cells, "
              f"distance {distance:g} um")
        spares = check_counts(layout, islands, expected, kinds)
        used = set()
        if table:
            used = check_used(layout, macros, spares, expected, table, distance)
            report_use(spares, expected, used, table, kinds)
        touched = check_connections(layout, macros, spares, expected, used, table)
        check_scan(spares - used, chain_elements, arguments.chains)
        check_clock(layout, macros, spares, touched)
        if arguments.supply:
            check_supply(layout, macros, spares, arguments.supply)
        check_distance(layout, macros, spares, expected, kinds, units, distance, used)
    except InputError as error:
        print(f"spares: cannot check: {error}")
        return 2
    except (ValueError, IndexError, KeyError, OSError) as error:
        print(f"spares: cannot check: {type(error).__name__} {error}")
        return 2

    if findings:
        print(f"spares: FAIL, {len(findings)} findings")
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
