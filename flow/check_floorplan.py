import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

from openroad import Design, Tech

# targets of the requirements and the plan
UTILIZATION = 0.52
GROWTH = 1.15
UTILIZATION_TOLERANCE = 0.02
MAX_ASPECT = 2.0
NORTH_WEST_HALF = ["hdr_*"]
SOUTH = ["rpt_*", "thr_wr_*", "ready", "idle", "scan_*"]
BANK_MASTER = "fakeram_256x64"
BANK_ORIENTATIONS = {"R0", "MY"}

# a bank may stand this far above the core's edge, one M4 track pitch, to put its pins on tracks
BANK_LIFT = 0.048

# rows shorter than this beside a bank get no tap
MIN_TAPPED_ROW = 14.0

# The routed partition's pins: headers and strip lengths on the north edge, the rest on the south.
ROUTED_PIN_SIDES = [(NORTH_WEST_HALF, "north west"), (["strip_*"], "north"), (["*"], "south")]

# The outline is set once from the scan netlist, with 15% of its cell area for the tree and repair,
# so the routed utilization is off the target by whatever those add beyond or short of that. With
# the cells at about a third of the core, two points cover growth of 15% +- 6% of the cell area.
ROUTED_UTILIZATION_TOLERANCE = 0.02

# top: its pin sides, and the partition's channels, master and one orientation
TOP_PIN_SIDES = [(["hdr*", "strip*", "core_rst_n"], "north"),
                 (["core_clk"], "south"),
                 (["rpt_*", "pwr_*", "scan_*", "test_mode", "mgmt_clk", "mgmt_rst_n"], "west")]
MAX_CHANNEL = 12.0
PARTITION_MASTER = "sink_pipe"
TOP_MEMORIES = ["fakeram7_128x64", "fakeregfile_128x64"]

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def settings_of(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2).strip("{}")
    return values


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_layout(def_file, masters):
    """The block of a DEF, read with the kit's cells and the LEFs of the given masters."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for flavor in ("L", "R", "SL"):
        tech.readLef(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef"))[0])
    for master in masters:
        tech.readLef(master if master.endswith(".lef") else os.path.join(platform, "lef", f"{master}.lef"))
    design = Design(tech)
    try:
        design.readDef(def_file)
    except RuntimeError as error:
        print(f"check_floorplan: {def_file} can't be read ({error})")
        return tech, None
    block = design.getBlock()
    if block is None:
        print(f"check_floorplan: no design in {def_file}")
    return tech, block


def finish():
    if misses:
        print(f"FLOORPLAN CHECK FAIL: {len(misses)} misses")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("flow_dir", nargs="?", default="flow/sink_pipe")
    parser.add_argument("limits_file", nargs="?", default="signoff/sink_pipe.limits.toml")
    parser.add_argument("--routed", action="store_true", help="the partition's routed layout")
    parser.add_argument("--top", action="store_true", help="the top's layout")
    parser.add_argument("--partition-lef", help="the partition's abstract, for --top")
    arguments = parser.parse_args()
    if arguments.routed:
        return check_routed_partition(arguments.def_file, arguments.flow_dir)
    if arguments.top:
        if not arguments.partition_lef or not os.path.exists(arguments.partition_lef):
            print(f"check_floorplan: no partition abstract {arguments.partition_lef}")
            return 2
        return check_top(arguments.def_file, arguments.partition_lef)
    return check_placed_partition(arguments.def_file, arguments.flow_dir, arguments.limits_file)


def check_placed_partition(def_file, flow_dir, limits_file):
    settings = settings_of(os.path.join(flow_dir, "settings.tcl"))
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)

    tech, block = read_layout(def_file, [BANK_MASTER])
    if block is None:
        return 2
    dbu = block.getDbUnitsPerMicron()

    # settings against the targets
    if float(settings["utilization"]) != UTILIZATION:
        miss(f"settings: utilization {settings['utilization']}, target {UTILIZATION}")
    if float(settings["growth"]) != GROWTH:
        miss(f"settings: growth {settings['growth']}, planned {GROWTH}")
    if float(settings["aspect"]) > MAX_ASPECT:
        miss(f"settings: aspect {settings['aspect']} over {MAX_ASPECT}")
    top_layer = limits["routing"]["top_layer"]
    top_supply_layer = limits["routing"]["top_supply_layer"]
    if settings["routing_layer_top"] != top_layer:
        miss(f"settings: routing to {settings['routing_layer_top']}, limit {top_layer}")
    if settings["supply_pin_layer"] != top_supply_layer:
        miss(f"settings: supply pins on {settings['supply_pin_layer']}, limit {top_supply_layer}")
    top_level = tech.getDB().getTech().findLayer(top_layer).getRoutingLevel()

    die, core, core_area = check_outline(block)

    # utilization as the routed partition will have it
    halo = float(settings["macro_halo"])
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    banks = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            banks.append(inst)
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            tap_area += area
        else:
            cell_area += area
            cells.append(inst)
    # The target holds for the routed partition. At placement the cells have taken part of the
    # growth planned for the tree and repair (port buffers, fan-out repair), so the utilization
    # must lie between the target less that growth and the target.
    placed = (cell_area + tap_area + macro_area) / core_area
    lowest = UTILIZATION - (GROWTH - 1) * cell_area / core_area
    print(f"utilization {placed:.3f} placed, {lowest:.3f} to {UTILIZATION:.3f} planned")
    if placed > UTILIZATION + UTILIZATION_TOLERANCE or placed < lowest - UTILIZATION_TOLERANCE:
        miss(f"utilization: {placed:.3f} placed, planned {lowest:.3f} to {UTILIZATION:.3f}"
             f" +- {UTILIZATION_TOLERANCE}")

    check_memories(banks, cells, core, halo, dbu)

    check_partition_pins(block, die, top_level, top_layer, top_supply_layer, [(NORTH_WEST_HALF, "north west"),
                                                                              (SOUTH, "south")])

    # layers of the supply grid
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    miss(f"supply {net.getName()}: wire on {shape.getTechLayer().getName()}, above {top_layer}")
                    break

    # supplies of every instance
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                expected = "VDD" if iterm.getSigType() == "POWER" else "VSS"
                if net is None or net.getName() != expected:
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if unconnected:
        miss(f"supplies: {len(unconnected)} supply pins not on VDD or VSS, such as {unconnected[0]}")

    # scan: every flop but the synchronizers is a scan flop on scan_en, and on exactly one chain
    synchronizers = settings["synchronizer_patterns"].split()
    plain = []
    scan_flops = {}
    loose = []
    gates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"DFF[HL]Q", master):
            if not matches(inst.getName(), synchronizers):
                plain.append(inst.getName())
        elif master.startswith("SDF"):
            scan_flops[inst.getName()] = inst
            enable = inst.findITerm("SE").getNet()
            if enable is None or enable.getName() != "scan_en" and not is_buffered_from(enable, "scan_en"):
                loose.append(f"{inst.getName()}/SE")
        elif master.startswith("ICG"):
            enable = inst.findITerm("SE").getNet()
            if enable is None or enable.getName() != "scan_en" and not is_buffered_from(enable, "scan_en"):
                gates.append(inst.getName())
    if plain:
        miss(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    if loose:
        miss(f"scan: {len(loose)} scan enables not on scan_en, such as {loose[0]}")
    if gates:
        miss(f"scan: {len(gates)} clock gates whose test enable is not scan_en, such as {gates[0]}")
    check_chains(block, scan_flops, int(settings["scan_chain_count"]), synchronizers,
                 os.path.join(os.path.dirname(def_file), "scan_chains.txt"))

    return finish()


def is_buffered_from(net, source, depth=16):
    """True if the net carries the source net through buffers and pairs of inverters alone."""
    inverted = False
    for _ in range(depth):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        cell = drivers[0].getInst()
        kind = cell.getMaster().getName()
        if kind.startswith("INV"):
            inverted = not inverted
        elif not kind.startswith(("BUF", "HB")):
            return False
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
        if net is None:
            return False
        if net.getName() == source:
            return not inverted
    return False


def chain_successors(net, inverted=False, depth=16):
    """SI pins and ports that the net reaches through buffers and inverters, with the parity."""
    found = []
    if net is None or depth == 0:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append((bterm.getName(), None, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        cell = iterm.getInst()
        kind = cell.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and kind.startswith("SDF"):
            found.append((cell.getName(), cell, inverted))
        elif kind.startswith(("BUF", "HB", "INV")):
            outputs = [out for out in cell.getITerms() if out.isOutputSignal()]
            if outputs:
                found += chain_successors(outputs[0].getNet(), inverted != kind.startswith("INV"), depth - 1)
    return found


def check_chains(block, scan_flops, chain_count, synchronizers, order_file):
    """Traces each chain from scan_in to scan_out and holds it to the order file."""
    recorded = {}
    if os.path.exists(order_file):
        with open(order_file) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#"):
                    recorded[(int(fields[0]), fields[1])] = (fields[2], int(fields[3]))
    else:
        miss(f"scan: no chain order file {order_file}")
    seen = set()
    lengths = []
    for chain in range(chain_count):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None:
            miss(f"scan: no port scan_in[{chain}]")
            continue
        net = port.getNet()
        inverted = False
        length = 0
        agrees = bool(recorded)
        while True:
            successors = chain_successors(net, inverted)
            if len(successors) != 1:
                where = "scan_in" if length == 0 else f"flop {length - 1}"
                miss(f"scan: chain {chain} splits or ends after {where} ({len(successors)} successors)")
                break
            name, cell, inverted = successors[0]
            if cell is None:
                if name != f"scan_out[{chain}]":
                    miss(f"scan: chain {chain} ends at {name}")
                elif agrees and recorded.get((chain, "scan_out")) != (name, int(inverted)):
                    miss(f"scan: chain {chain} reaches {name} with inversion {int(inverted)}, unlike the order file")
                break
            plain_name = name.replace("\\", "")
            if name in seen:
                miss(f"scan: chain {chain} meets {name} a second time")
                break
            seen.add(name)
            if matches(name, synchronizers):
                miss(f"scan: synchronizer {name} on chain {chain}")
            if agrees and recorded.get((chain, str(length))) != (plain_name, int(inverted)):
                miss(f"scan: chain {chain} position {length} is {plain_name} with inversion {int(inverted)},"
                     f" unlike the order file")
                agrees = False
            length += 1
            # SDFH has only QN, so each flop inverts the chain
            net = cell.findITerm("QN").getNet()
            inverted = not inverted
        lengths.append(length)
    left_out = sorted(set(scan_flops) - seen)
    if left_out:
        miss(f"scan: {len(left_out)} scan flops on no chain, such as {left_out[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        miss(f"scan: chains of {lengths} flops are not balanced")
    print(f"scan: {len(scan_flops)} scan flops, chains of {lengths} flops")


def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for name, outline in (("die", die), ("core", core)):
        width = outline[2] - outline[0]
        height = outline[3] - outline[1]
        aspect = max(width, height) / min(width, height)
        print(f"{name} {width:.3f} x {height:.3f} um, aspect {aspect:.2f}")
        if aspect > MAX_ASPECT:
            miss(f"{name}: aspect {aspect:.2f} over {MAX_ASPECT}")
    return die, core, core_area


def check_memories(banks, cells, core, halo, dbu):
    # memories: kind, orientation, pairs facing across a channel, south edge, overlap, halo
    if len(banks) != 4 or any(bank.getMaster().getName() != BANK_MASTER for bank in banks):
        miss(f"memories: {len(banks)} found, four {BANK_MASTER} planned")
    banks.sort(key=lambda bank: bank.getBBox().xMin())
    for bank in banks:
        outline = box_um(bank.getBBox(), dbu)
        orientation = bank.getOrient()
        if orientation not in BANK_ORIENTATIONS:
            miss(f"memory {bank.getName()}: orientation {orientation}, allowed {sorted(BANK_ORIENTATIONS)}")
        if bank.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            miss(f"memory {bank.getName()}: not fixed ({bank.getPlacementStatus()})")
        if not 0 <= outline[1] - core[1] < BANK_LIFT:
            miss(f"memory {bank.getName()}: not on the south edge of the core")
        if outline[0] < core[0] - 1e-3 or outline[2] > core[2] + 1e-3 or outline[3] > core[3] + 1e-3:
            miss(f"memory {bank.getName()}: outside the core")
    for first, second in zip(banks, banks[1:]):
        if overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)):
            miss(f"memories {first.getName()} and {second.getName()} overlap")
    for west, east in zip(banks[0::2], banks[1::2]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            miss(f"memories {west.getName()} and {east.getName()}: pins do not face each other")
        if channel - 2 * halo < MIN_TAPPED_ROW:
            miss(f"memories {west.getName()} and {east.getName()}: channel {channel:.2f} um leaves rows"
                 f" under {MIN_TAPPED_ROW} um")
    keep_outs = [box_um(bank.getBBox(), dbu) for bank in banks]
    keep_outs = [(x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
                 for x0, y0, x1, y1 in keep_outs]
    intruders = [cell.getName() for cell in cells
                 if any(overlaps(box_um(cell.getBBox(), dbu), keep_out) for keep_out in keep_outs)]
    if intruders:
        miss(f"halo: {len(intruders)} cells inside a memory's keep-out, such as {intruders[0]}")


def check_partition_pins(block, die, top_level, top_layer, top_supply_layer, sides, every=False):
    """Pin layers, unless no top layer is given, and each signal pin on the side of the first rule
    that names it."""
    dbu = block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        name = bterm.getName()
        signal = bterm.getSigType() not in ("POWER", "GROUND")
        for pin in bterm.getBPins() if top_layer else []:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if signal and layer.getRoutingLevel() > top_level:
                    miss(f"pin {name}: on {layer.getName()}, above {top_layer}")
                if not signal and layer.getName() != top_supply_layer:
                    miss(f"supply pin {name}: on {layer.getName()}, not {top_supply_layer}")
        if not signal:
            continue
        placed_pin, x, y = bterm.getFirstPinLocation()
        if not placed_pin:
            miss(f"pin {name}: not placed")
            continue
        x /= dbu
        y /= dbu
        side = next((side for patterns, side in sides if matches(name, patterns)), None)
        if side is None:
            if every:
                miss(f"pin {name}: no side planned for it")
        elif side == "north west":
            if abs(y - die[3]) > 1.0 or x > (die[0] + die[2]) / 2:
                miss(f"pin {name}: not on the western half of the north edge ({x:.2f}, {y:.2f})")
        elif side == "north":
            if abs(y - die[3]) > 1.0:
                miss(f"pin {name}: not on the north edge ({x:.2f}, {y:.2f})")
        elif side == "south":
            if abs(y - die[1]) > 1.0:
                miss(f"pin {name}: not on the south edge ({x:.2f}, {y:.2f})")
        elif side == "west":
            if abs(x - die[0]) > 1.0:
                miss(f"pin {name}: not on the west edge ({x:.2f}, {y:.2f})")


def check_routed_partition(def_file, flow_dir):
    """Outline, utilization, memories and pins of the routed partition."""
    settings = settings_of(os.path.join(flow_dir, "settings.tcl"))
    tech, block = read_layout(def_file, [BANK_MASTER])
    if block is None:
        return 2
    dbu = block.getDbUnitsPerMicron()

    die, core, core_area = check_outline(block)

    # utilization as the specification counts it: cells, taps and memories, without fill and decaps
    used = 0.0
    banks = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            banks.append(inst)
        elif master.getType() != "CORE_WELLTAP":
            cells.append(inst)
    if not cells:
        miss("cells: the layout holds no standard cells")
    routed = used / core_area
    print(f"utilization {routed:.3f} routed, target {UTILIZATION:.3f} +- {ROUTED_UTILIZATION_TOLERANCE}")
    if abs(routed - UTILIZATION) > ROUTED_UTILIZATION_TOLERANCE:
        miss(f"utilization: {routed:.3f} routed, target {UTILIZATION:.3f} +- {ROUTED_UTILIZATION_TOLERANCE}")

    check_memories(banks, cells, core, float(settings["macro_halo"]), dbu)

    # Pin layers are left to sign-off's routing check, which judges the routed layout.
    check_partition_pins(block, die, None, None, None, ROUTED_PIN_SIDES, every=True)
    return finish()


def notch_of(points, bounds):
    """The rectangle that an L-shaped outline lacks from its bounding box, and the corner it takes."""
    corners = {(bounds[0], bounds[1]): "southwest", (bounds[2], bounds[1]): "southeast",
               (bounds[0], bounds[3]): "northwest", (bounds[2], bounds[3]): "northeast"}
    missing = [corner for corner in corners if corner not in points]
    inner = [point for point in points if point[0] not in bounds[0::2] and point[1] not in bounds[1::2]]
    if len(points) != 6 or len(missing) != 1 or len(inner) != 1:
        return None, None
    (cx, cy), (ix, iy) = missing[0], inner[0]
    return (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy)), corners[missing[0]]


def check_top(def_file, partition_lef):
    """L-shaped outline with an empty notch, the partitions' channels and orientation, and pin sides."""
    tech, block = read_layout(def_file, TOP_MEMORIES + [partition_lef])
    if block is None:
        return 2
    dbu = block.getDbUnitsPerMicron()

    # outline: an L notched at the northeast corner, with no cell in the notch
    points = []
    for point in block.getDieAreaPolygon().getPoints():
        if (point.getX() / dbu, point.getY() / dbu) not in points:
            points.append((point.getX() / dbu, point.getY() / dbu))
    die = box_um(block.getDieArea(), dbu)
    notch, corner = notch_of(points, die)
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(points)} corners")
    if notch is None:
        miss(f"die: not an L, corners {points}")
    else:
        print(f"notch {notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um at the {corner} corner")
        if corner != "northeast":
            miss(f"die: notch at the {corner} corner, not the northeast")
        inside = [inst.getName() for inst in block.getInsts()
                  if overlaps(box_um(inst.getBBox(), dbu), notch)]
        if inside:
            miss(f"notch: {len(inside)} instances inside it, such as {inside[0]}")

    # partitions: one orientation, and the channels between neighbours
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getName())
    if not partitions:
        miss(f"partitions: no {PARTITION_MASTER} placed")
    orientations = sorted({inst.getOrient() for inst in partitions})
    print(f"partitions: {len(partitions)}, orientation {', '.join(orientations)}")
    if len(orientations) > 1:
        miss(f"partitions: orientations {orientations}, planned one for all")
    outlines = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in partitions}
    widest = 0.0
    for first, second in ((a, b) for a in outlines for b in outlines if a < b):
        a, b = outlines[first], outlines[second]
        for axis in (0, 1):
            other = 1 - axis
            if a[other] >= b[other + 2] or b[other] >= a[other + 2]:
                continue
            gap = max(b[axis] - a[axis + 2], a[axis] - b[axis + 2])
            if gap <= 0:
                continue
            channel = [0.0] * 4
            channel[axis] = min(a[axis + 2], b[axis + 2])
            channel[axis + 2] = max(a[axis], b[axis])
            channel[other] = max(a[other], b[other])
            channel[other + 2] = min(a[other + 2], b[other + 2])
            if any(overlaps(box, channel) for name, box in outlines.items() if name not in (first, second)):
                continue
            widest = max(widest, gap)
            print(f"channel {first} to {second}: {gap:.3f} um")
            if gap > MAX_CHANNEL:
                miss(f"channel {first} to {second}: {gap:.3f} um, over {MAX_CHANNEL} um")
    if len(partitions) > 1 and widest == 0.0:
        miss("partitions: no channel between any two of them")

    check_partition_pins(block, die, None, None, None, TOP_PIN_SIDES, every=True)
    return finish()


sys.exit(main())
