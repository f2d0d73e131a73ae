import argparse
import os
import re
import sys


class InputError(Exception):
    pass


class Port:
    """A port as one view gives it. A field is None where the view says nothing about it."""

    def __init__(self, direction=None, bus=None, bits=None, span=None):
        self.direction = direction
        self.bus = bus
        self.bits = bits
        self.span = span

    def width_text(self):
        if not self.bus:
            return "scalar"
        if self.bits is None:
            return "bus"
        if self.span is not None:
            return f"{len(self.bits)} bits [{self.span[0]}:{self.span[1]}]"
        if not self.bits:
            return "0 bits"
        return f"{len(self.bits)} bits of [{max(self.bits)}:{min(self.bits)}]"


class View:
    def __init__(self, label, path, ports, supplies=None, note=""):
        self.label = label
        self.path = path
        self.ports = ports
        self.supplies = supplies
        self.note = note
        self.problems = []


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        reason = error.strerror if isinstance(error, OSError) else "not text"
        raise InputError(f"{path} can't be read ({reason})")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def span_bits(first, last):
    low, high = sorted((first, last))
    return frozenset(range(low, high + 1))


# netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>[0-9][0-9_]*(?:\s*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ?_]+)?|'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[\[\](){};:,.#=+\-*/~&|^!<>?{}@])
  | (?P<bad>.)
""", re.X | re.S)

DIRECTION_WORDS = ("input", "output", "inout")
NET_WORDS = {"wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1", "uwire"}
SKIPPED_STATEMENTS = NET_WORDS | {"assign", "parameter", "localparam", "defparam", "specparam", "genvar"}


def verilog_tokens(path, text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise InputError(f"{path}:{line_of(text, match.start())}: unparsed text {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def read_declaration(path, text, words):
    """Direction, range and names of one declaration's words, as (direction, span, names)."""
    index = 0
    direction = None
    if words and words[0][1] in DIRECTION_WORDS:
        direction = words[0][1]
        index = 1
    while index < len(words) and words[index][1] in NET_WORDS | {"signed", "unsigned"}:
        index += 1
    span = None
    if index < len(words) and words[index][1] == "[":
        values = [word[1] for word in words[index:index + 5]]
        if len(values) < 5 or values[2] != ":" or values[4] != "]" \
                or not values[1].isdigit() or not values[3].isdigit():
            raise InputError(f"{path}:{line_of(text, words[index][2])}: range not understood: {' '.join(values)}")
        span = (int(values[1]), int(values[3]))
        index += 5
    names = []
    expect_name = True
    for kind, value, position in words[index:]:
        if expect_name and kind in ("name", "escaped"):
            names.append(value)
            expect_name = False
        elif not expect_name and value == ",":
            expect_name = True
        else:
            raise InputError(f"{path}:{line_of(text, position)}: declaration not understood at {value!r}")
    if expect_name:
        raise InputError(f"{path}:{line_of(text, words[0][2])}: declaration without a name")
    return direction, span, names


def split_on(tokens, separator):
    parts = [[]]
    for token in tokens:
        if token[1] == separator and token[0] == "symbol":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def read_netlist(path, module):
    text = read_text(path)
    tokens = verilog_tokens(path, text)

    # the module's tokens
    start = None
    index = 0
    while index < len(tokens):
        kind, value, position = tokens[index]
        if value == "module" and kind == "name":
            if index + 1 >= len(tokens):
                raise InputError(f"{path}:{line_of(text, position)}: module without a name")
            end = index + 1
            while end < len(tokens) and not (tokens[end][1] == "endmodule" and tokens[end][0] == "name"):
                if tokens[end][1] == "module" and tokens[end][0] == "name":
                    raise InputError(f"{path}:{line_of(text, tokens[end][2])}: module inside a module")
                end += 1
            if end == len(tokens):
                raise InputError(f"{path}: module {tokens[index + 1][1]} has no endmodule")
            if tokens[index + 1][1] == module:
                if start is not None:
                    raise InputError(f"{path}: module {module} is defined twice")
                start, stop = index + 2, end
            index = end + 1
        else:
            raise InputError(f"{path}:{line_of(text, position)}: text outside a module at {value!r}")
    if start is None:
        raise InputError(f"{path}: no module {module}")
    body = tokens[start:stop]

    # header
    if body and body[0][1] == "#":
        raise InputError(f"{path}: module {module} has parameters")
    header = []
    if body and body[0][1] == "(":
        depth = 0
        for position, token in enumerate(body):
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1
                if depth == 0:
                    header = body[1:position]
                    body = body[position + 1:]
                    break
        else:
            raise InputError(f"{path}: the port list of {module} is not closed")
    if not body or body[0][1] != ";":
        raise InputError(f"{path}: no ';' after the port list of {module}")
    body = body[1:]

    order = []
    directions = {}
    spans = {}
    ansi = None
    inherited = (None, None)
    for item in split_on(header, ","):
        if not item:
            if header:
                raise InputError(f"{path}: empty entry in the port list of {module}")
            continue
        if item[0][1] in DIRECTION_WORDS:
            ansi = True
            direction, span, names = read_declaration(path, text, item)
            inherited = (direction, span)
        elif ansi:
            direction, span = inherited
            _, _, names = read_declaration(path, text, item)
        else:
            ansi = False
            if len(item) != 1 or item[0][0] not in ("name", "escaped"):
                raise InputError(f"{path}:{line_of(text, item[0][2])}: port list entry not understood")
            names = [item[0][1]]
            direction = span = None
        for name in names:
            if name in order:
                raise InputError(f"{path}: port {name} is listed twice in {module}")
            order.append(name)
            if direction:
                directions[name] = direction
                spans[name] = span

    # body statements
    wire_spans = {}
    for statement in split_on(body, ";"):
        if not statement:
            continue
        kind, value, position = statement[0]
        if value in DIRECTION_WORDS:
            if ansi:
                raise InputError(f"{path}:{line_of(text, position)}: direction declared in the body of an ANSI header")
            direction, span, names = read_declaration(path, text, statement)
            for name in names:
                if name in directions:
                    raise InputError(f"{path}:{line_of(text, position)}: {name} is declared twice")
                directions[name] = direction
                spans[name] = span
        elif value in NET_WORDS and kind == "name":
            if any(token[1] == "=" for token in statement):
                continue
            _, span, names = read_declaration(path, text, statement)
            if span is not None:
                for name in names:
                    wire_spans[name] = span
        elif value in SKIPPED_STATEMENTS and kind == "name":
            continue
        elif kind in ("name", "escaped") and len(statement) >= 3 and (
                statement[1][1] == "#" or (statement[1][0] in ("name", "escaped") and statement[2][1] == "(")):
            continue
        else:
            raise InputError(f"{path}:{line_of(text, position)}: statement not understood at {value!r}")

    ports = {}
    for name in order:
        if name not in directions:
            raise InputError(f"{path}: port {name} of {module} has no direction")
        span = spans[name] or wire_spans.get(name)
        if span is None:
            ports[name] = Port(directions[name], False)
        else:
            ports[name] = Port(directions[name], True, span_bits(*span), span)
    for name in directions:
        if name not in ports:
            raise InputError(f"{path}: {name} is declared {directions[name]} but is not a port of {module}")
    return ports


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')
LEF_DIRECTIONS = {("INPUT",): "input", ("OUTPUT",): "output", ("OUTPUT", "TRISTATE"): "output",
                  ("INOUT",): "inout", ("FEEDTHRU",): "feedthrough"}
LEF_USES = {"SIGNAL", "CLOCK", "ANALOG", "POWER", "GROUND"}
LEF_STATEMENTS = {
    "library": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK"},
    "UNITS": {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"},
    "PROPERTYDEFINITIONS": None,
    "SITE": {"CLASS", "SYMMETRY", "ROWPATTERN", "SIZE"},
    "MACRO": {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "FIXEDMASK",
              "PROPERTY", "POWER"},
    "PIN": {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY", "PROPERTY"},
    "PORT": {"CLASS", "LAYER", "WIDTH", "PATH", "RECT", "POLYGON", "VIA"},
    "OBS": {"LAYER", "WIDTH", "PATH", "RECT", "POLYGON", "VIA", "DESIGNRULEWIDTH"},
}
LEF_BLOCKS = {("library", "UNITS"), ("library", "PROPERTYDEFINITIONS"), ("library", "MACRO"), ("library", "SITE"),
              ("MACRO", "PIN"), ("MACRO", "OBS"), ("PIN", "PORT")}
LEF_BLOCK_WORDS = {"PIN", "PORT", "OBS", "MACRO", "END", "UNITS", "SITE", "PROPERTYDEFINITIONS"}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def lef_tokens(path, text):
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in LEF_TOKEN.finditer(line):
            word = match.group()
            if word.startswith("#"):
                break
            tokens.append((word, number))
    return tokens


def read_lef(path, cell):
    text = read_text(path)
    tokens = lef_tokens(path, text)
    bus_characters = "[]"
    stack = [("library", None)]
    macros = {}
    pins = None
    pin = None
    ended = False
    index = 0
    while index < len(tokens):
        word, number = tokens[index]
        where = f"{path}:{number}"
        context = stack[-1][0]
        if ended:
            raise InputError(f"{where}: text after END LIBRARY")

        # block ends
        if word == "END":
            if context in ("PORT", "OBS"):
                stack.pop()
                index += 1
                continue
            if index + 1 >= len(tokens):
                raise InputError(f"{where}: END without a name")
            name = tokens[index + 1][0]
            if context == "library" and name == "LIBRARY":
                ended = True
            elif context in ("UNITS", "PROPERTYDEFINITIONS") and name == context:
                stack.pop()
            elif context in ("MACRO", "PIN", "SITE") and name == stack[-1][1]:
                stack.pop()
                if context == "PIN":
                    pin = None
            else:
                raise InputError(f"{where}: END {name} inside {context} {stack[-1][1] or ''}".rstrip())
            index += 2
            continue

        # block starts
        if (context, word) in LEF_BLOCKS:
            if word in ("MACRO", "PIN", "SITE"):
                if index + 1 >= len(tokens):
                    raise InputError(f"{where}: {word} without a name")
                name = tokens[index + 1][0]
                stack.append((word, name))
                index += 2
                if word == "MACRO":
                    if name in macros:
                        raise InputError(f"{where}: macro {name} is defined twice")
                    macros[name] = {}
                    pins = macros[name]
                elif word == "PIN":
                    if name in pins:
                        raise InputError(f"{where}: pin {name} is defined twice in {stack[-2][1]}")
                    pin = pins[name] = {"direction": None, "use": "SIGNAL", "line": number}
            else:
                stack.append((word, None))
                index += 1
            continue

        # statements up to their semicolon
        allowed = LEF_STATEMENTS.get(context, set())
        if allowed is not None and word not in allowed and not (context == "PIN" and word.startswith("ANTENNA")):
            raise InputError(f"{where}: unparsed statement {word} in {context}")
        end = index + 1
        while end < len(tokens) and tokens[end][0] != ";":
            if tokens[end][0] in LEF_BLOCK_WORDS and context != "PROPERTYDEFINITIONS":
                raise InputError(f"{where}: {word} has no ';'")
            end += 1
        if end == len(tokens):
            raise InputError(f"{where}: {word} has no ';'")
        values = tuple(token[0] for token in tokens[index + 1:end])
        if context == "library" and word == "BUSBITCHARS":
            if len(values) != 1 or len(values[0]) != 4:
                raise InputError(f"{where}: BUSBITCHARS not understood")
            bus_characters = values[0][1:3]
        elif context == "PIN" and word == "DIRECTION":
            if values not in LEF_DIRECTIONS:
                raise InputError(f"{where}: DIRECTION {' '.join(values)} not understood")
            pin["direction"] = LEF_DIRECTIONS[values]
        elif context == "PIN" and word == "USE":
            if len(values) != 1 or values[0] not in LEF_USES:
                raise InputError(f"{where}: USE {' '.join(values)} not understood")
            pin["use"] = values[0]
        elif word == "RECT" and context in ("PORT", "OBS"):
            corners = values[2:] if values[:1] == ("MASK",) else values
            if len(corners) != 4 or not all(NUMBER.match(value) for value in corners):
                raise InputError(f"{where}: RECT {' '.join(values)} not understood")
        index = end + 1

    if len(stack) != 1:
        raise InputError(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} is not closed".replace("  ", " "))
    if cell not in macros:
        raise InputError(f"{path}: no macro {cell}")

    view = View("lef", path, {}, {})
    bit_name = re.compile(rf"^(.+){re.escape(bus_characters[0])}(\d+){re.escape(bus_characters[1])}$")
    bit_directions = {}
    for name, fields in macros[cell].items():
        if fields["use"] in ("POWER", "GROUND"):
            view.supplies[name] = fields["use"].lower()
            continue
        found = bit_name.match(name)
        if found:
            bit_directions.setdefault(found.group(1), {})[int(found.group(2))] = fields["direction"]
        else:
            view.ports[name] = Port(fields["direction"], False)
    for base, bits in bit_directions.items():
        if base in view.ports:
            view.problems.append(f"{base}: both a scalar pin and bit pins")
            continue
        directions = set(bits.values())
        if len(directions) > 1:
            view.problems.append(f"{base}: bits disagree in direction ({', '.join(sorted(map(str, directions)))})")
        view.ports[base] = Port(directions.pop() if len(directions) == 1 else None, True, frozenset(bits))
    return view


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\/\[\]]|/(?!\*)|\[\d+(?::\d+)?\])+)
  | (?P<bad>.)
""", re.X | re.S)


class Group:
    def __init__(self, kind, names, position):
        self.kind = kind
        self.names = names
        self.position = position
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_groups(path, text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise InputError(f"{path}:{line_of(text, match.start())}: unparsed text {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))

    root = Group("file", [], 0)
    stack = [root]
    index = 0
    count = len(tokens)

    def at(offset):
        return tokens[offset] if offset < count else ("end", "end of file", len(text))

    def fail(offset, expected):
        kind, value, position = at(offset)
        raise InputError(f"{path}:{line_of(text, position)}: expected {expected}, found {value!r}")

    while index < count:
        kind, value, position = tokens[index]
        if value == "}" and kind == "symbol":
            if len(stack) == 1:
                fail(index, "a statement")
            stack.pop()
            index += 1
            if at(index)[1] == ";":
                index += 1
            continue
        if kind != "word":
            fail(index, "a name")
        following = at(index + 1)[1]
        if following == ":":
            end = index + 2
            while end < count and tokens[end][0] in ("word", "string"):
                end += 1
            if end == index + 2 or at(end)[1] != ";":
                fail(end, "a value and ';'")
            stack[-1].attributes[value] = " ".join(token[1].strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            names = []
            expect_value = True
            while end < count and tokens[end][1] != ")":
                token_kind, token_value, _ = tokens[end]
                if expect_value and token_kind in ("word", "string"):
                    names.append(token_value.strip('"'))
                    expect_value = False
                elif not expect_value and token_value == ",":
                    expect_value = True
                else:
                    fail(end, "a value, ',' or ')'")
                end += 1
            if end == count:
                fail(end, "')'")
            end += 1
            if at(end)[1] == "{":
                group = Group(value, names, position)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            elif at(end)[1] == ";":
                index = end + 1
            else:
                fail(end, "'{' or ';'")
        else:
            fail(index + 1, "':' or '('")
    if len(stack) > 1:
        group = stack[-1]
        raise InputError(f"{path}:{line_of(text, group.position)}: group {group.kind} is not closed")
    return root


def read_liberty(path, cell, corner):
    text = read_text(path)
    root = read_liberty_groups(path, text)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise InputError(f"{path}: holds {len(libraries)} library groups and {len(root.groups)} groups in all")
    library = libraries[0]
    cells = [group for group in library.children("cell") if group.names == [cell]]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells {cell} in library {' '.join(library.names)}")
    found = cells[0]
    types = {group.names[0]: group for group in library.children("type") + found.children("type") if group.names}

    note = f"library {' '.join(library.names)}"
    if "nom_voltage" in library.attributes and "nom_temperature" in library.attributes:
        note += f", {library.attributes['nom_voltage']} V, {library.attributes['nom_temperature']} C"
    view = View(f"liberty {corner}", path, {}, {}, note)
    if found.children("bundle"):
        raise InputError(f"{path}: cell {cell} has bundles, which this check does not read")

    for group in found.children("pg_pin"):
        pg_type = group.attributes.get("pg_type", "")
        kind = "power" if pg_type.endswith("power") else "ground" if pg_type.endswith("ground") else pg_type or None
        for name in group.names:
            view.supplies[name] = kind

    stray_bits = {}
    bit_name = re.compile(r"^(.+)\[(\d+)(?::(\d+))?\]$")
    for group in found.children("pin"):
        direction = group.attributes.get("direction")
        if direction == "internal":
            continue
        for name in group.names:
            bits = bit_name.match(name)
            if bits:
                for index in span_bits(int(bits.group(2)), int(bits.group(3) or bits.group(2))):
                    stray_bits.setdefault(bits.group(1), {})[index] = direction
            elif name in view.ports:
                view.problems.append(f"{name}: pin defined twice")
            else:
                view.ports[name] = Port(direction, False)

    for group in found.children("bus"):
        for name in group.names:
            if name in view.ports:
                view.problems.append(f"{name}: bus defined twice, or as a pin too")
                continue
            type_name = group.attributes.get("bus_type")
            bus_type = types.get(type_name)
            if bus_type is None:
                raise InputError(f"{path}:{line_of(text, group.position)}: bus {name} has no type {type_name}")
            fields = bus_type.attributes
            try:
                first, last = int(fields["bit_from"]), int(fields["bit_to"])
                width = int(fields["bit_width"])
            except (KeyError, ValueError):
                raise InputError(f"{path}:{line_of(text, bus_type.position)}: type {type_name} lacks a bit range")
            bits = span_bits(first, last)
            if width != len(bits):
                view.problems.append(f"{name}: type {type_name} gives bit_width {width} for bits {first} to {last}")
            direction = group.attributes.get("direction")
            for member in group.children("pin"):
                for member_name in member.names:
                    found_bits = bit_name.match(member_name)
                    if not found_bits or found_bits.group(1) != name:
                        view.problems.append(f"{name}: holds pin {member_name}")
                        continue
                    indices = span_bits(int(found_bits.group(2)), int(found_bits.group(3) or found_bits.group(2)))
                    if not indices <= bits:
                        view.problems.append(f"{name}: pin {member_name} lies outside bits {first} to {last}")
                    bit_direction = member.attributes.get("direction", direction)
                    if direction is None:
                        direction = bit_direction
                    elif bit_direction != direction:
                        view.problems.append(f"{name}: pin {member_name} is {bit_direction}, the bus {direction}")
            view.ports[name] = Port(direction, True, bits, (first, last))

    for base, bits in stray_bits.items():
        if base in view.ports:
            view.problems.append(f"{base}: bit pins beside a pin or bus of that name")
            continue
        directions = set(bits.values())
        view.problems.append(f"{base}: given as bit pins without a bus group")
        view.ports[base] = Port(directions.pop() if len(directions) == 1 else None, True, frozenset(bits))
    return view


# pin order

PORT_ENTRY = re.compile(r"^([A-Za-z_]\w*)(\[\*\])?$")
EDGE_LINE = re.compile(r"^(top|bottom|left|right)\s+(\d*\.?\d+)\s+(\d*\.?\d+)\s+(\S.*)$")
SIDE_LINE = re.compile(r"^(north|south|east|west)\s+([A-Za-z]\w*)\s+(next|pins:\S+|macros:\S+)\s+(\S.*)$")


def read_pin_order(path):
    """Ports of a pin order in either of the project's two formats: edge, span and port names
    (the partition's), or side, layer, anchor and port patterns with [*] for a bus (the top's)."""
    formats = set()
    ports = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge = EDGE_LINE.match(line)
        side = SIDE_LINE.match(line)
        if edge:
            formats.add("edge")
            entries = edge.group(4).split()
        elif side:
            formats.add("side")
            entries = side.group(4).split()
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        for entry in entries:
            found = PORT_ENTRY.match(entry)
            if not found or (edge and found.group(2)):
                raise InputError(f"{path}:{number}: port entry {entry} not understood")
            name = found.group(1)
            if name in ports:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            ports[name] = Port(None, None if edge else bool(found.group(2)))
    if len(formats) != 1:
        raise InputError(f"{path}: " + ("no ports" if not formats else "mixes the two pin order formats"))
    if formats == {"edge"}:
        note = "names only: the partition's format gives no directions or widths"
    else:
        note = "names and bus or scalar: the top's format gives no directions or widths"
    return View("pin order", path, ports, None, note)


# comparison

def compare(view, reference):
    differences = list(view.problems)
    for name in sorted(set(reference.ports) - set(view.ports)):
        differences.append(f"{name}: missing, the netlist has {reference.ports[name].direction} "
                           f"{reference.ports[name].width_text()}")
    for name in sorted(set(view.ports) - set(reference.ports)):
        differences.append(f"{name}: not a port of the netlist")
    for name in sorted(set(view.ports) & set(reference.ports)):
        port, expected = view.ports[name], reference.ports[name]
        if view.label != "pin order" and port.direction != expected.direction:
            differences.append(f"{name}: direction {port.direction or 'none'}, the netlist {expected.direction}")
        if port.bus is not None and port.bus != expected.bus:
            differences.append(f"{name}: {port.width_text()}, the netlist {expected.width_text()}")
        elif port.bus and port.bits is not None and port.bits != expected.bits:
            missing = sorted(expected.bits - port.bits)
            extra = sorted(port.bits - expected.bits)
            detail = "".join([f", lacks bits {bit_list(missing)}" if missing else "",
                              f", has bits {bit_list(extra)} beyond it" if extra else ""])
            differences.append(f"{name}: {port.width_text()}, the netlist {expected.width_text()}{detail}")
        elif port.bus and port.span is not None and port.span != expected.span:
            differences.append(f"{name}: range [{port.span[0]}:{port.span[1]}], "
                               f"the netlist [{expected.span[0]}:{expected.span[1]}]")
    return differences


def bit_list(bits):
    shown = ", ".join(map(str, bits[:8]))
    return shown + (f" and {len(bits) - 8} more" if len(bits) > 8 else "")


def compare_supplies(view, reference):
    differences = []
    for name in sorted(set(reference.supplies) - set(view.supplies)):
        differences.append(f"supply {name}: missing, the {reference.label} has it")
    for name in sorted(set(view.supplies) - set(reference.supplies)):
        differences.append(f"supply {name}: not a supply of the {reference.label}")
    for name in sorted(set(view.supplies) & set(reference.supplies)):
        kind, expected = view.supplies[name], reference.supplies[name]
        if kind and expected and kind != expected:
            differences.append(f"supply {name}: {kind}, the {reference.label} {expected}")
    return differences


def shown_path(path):
    target = path
    for _ in range(8):
        if not os.path.islink(target):
            break
        target = os.path.normpath(os.path.join(os.path.dirname(target), os.readlink(target)))
    return path if target == path else f"{path} (link to {target})"


def summary(view):
    bits = sum(len(port.bits) if port.bus and port.bits is not None else 1 for port in view.ports.values())
    known = all(port.bus is not None and (not port.bus or port.bits is not None) for port in view.ports.values())
    text = f"{len(view.ports)} ports"
    if known:
        text += f" ({bits} bits)"
    directions = [port.direction for port in view.ports.values() if port.direction]
    if directions:
        text += ", " + " ".join(f"{directions.count(kind)} {kind}" for kind in sorted(set(directions)))
    if view.supplies is not None:
        text += f", supplies {' '.join(sorted(view.supplies)) or 'none'}"
    if view.note:
        text += f", {view.note}"
    return text


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stdout)
        print(f"view pins: {message}")
        print("view pins: FAIL, the check was called wrongly")
        sys.exit(2)


def main():
    parser = Arguments()
    parser.add_argument("--cell", required=True, help="the level: netlist module, LEF macro and Liberty cell")
    parser.add_argument("--netlist", required=True, help="netlist holding the level's module")
    parser.add_argument("--pg-netlist", help="the same netlist with supply ports")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", help="timing view of a corner")
    parser.add_argument("--corners", default="slow,typical,fast", help="corners that must each have a timing view")
    parser.add_argument("--pin-order", required=True, help="pin order file")
    arguments = parser.parse_args()

    print(f"view pins of {arguments.cell}")
    views = []
    try:
        libraries = {}
        for entry in arguments.liberty:
            corner, _, path = entry.partition("=")
            if not corner or not path:
                raise InputError(f"--liberty {entry} is not CORNER=FILE")
            if corner in libraries:
                raise InputError(f"two timing views for corner {corner}")
            libraries[corner] = path
        corners = [corner for corner in arguments.corners.split(",") if corner]
        if not corners:
            raise InputError("no corners named")
        for corner in corners:
            if corner not in libraries:
                raise InputError(f"no timing view for corner {corner}")
        for corner in libraries:
            if corner not in corners:
                raise InputError(f"timing view for corner {corner}, which is not one of {', '.join(corners)}")

        reference = View("netlist", arguments.netlist, read_netlist(arguments.netlist, arguments.cell))
        if arguments.pg_netlist:
            ports = read_netlist(arguments.pg_netlist, arguments.cell)
            views.append(View("supply netlist", arguments.pg_netlist, ports, {}))
        views.append(read_lef(arguments.lef, arguments.cell))
        for corner in corners:
            views.append(read_liberty(libraries[corner], arguments.cell, corner))
        views.append(read_pin_order(arguments.pin_order))
    except InputError as error:
        print(f"view pins: {error}")
        print(f"view pins: FAIL, {arguments.cell}: an input can't be read")
        return 2

    # The supply netlist's supplies are the ports that the abstract names as supplies.
    lef = next(view for view in views if view.label == "lef")
    for view in views:
        if view.label == "supply netlist":
            for name in list(view.ports):
                if name in lef.supplies:
                    port = view.ports.pop(name)
                    view.supplies[name] = None
                    if port.direction != "inout" or port.bus:
                        view.problems.append(f"supply {name}: {port.direction} {port.width_text()}, not a scalar inout")

    print(f"{'netlist':<16} {shown_path(reference.path)}: {summary(reference)}")
    failed = 0
    findings = 0
    for view in views:
        differences = compare(view, reference)
        if view.supplies is not None and view is not lef:
            differences += compare_supplies(view, lef)
        print(f"{view.label:<16} {shown_path(view.path)}: {summary(view)}, "
              f"{len(differences)} difference{'' if len(differences) == 1 else 's'}")
        for difference in differences:
            print(f"view pins: FAIL {view.label}: {difference}")
        findings += len(differences)
        failed += bool(differences)

    bits = sum(len(port.bits) if port.bus else 1 for port in reference.ports.values())
    compared = f"{len(reference.ports)} ports ({bits} bits) and {len(lef.supplies)} supplies"
    if findings:
        print(f"view pins: FAIL, {arguments.cell}: {findings} difference{'' if findings == 1 else 's'} "
              f"in {failed} of {len(views)} views "
              f"against the netlist")
        return 1
    print(f"view pins: PASS, {arguments.cell}: {compared} agree in the netlist and {len(views)} views")
    return 0


sys.exit(main())
