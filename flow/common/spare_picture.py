import re
import sys

import klayout.db as db
import klayout.lay as lay

SWAPPED = {"E", "W", "FE", "FW"}
SPARE = re.compile(r"(spare_\w+_\d+)_[a-z]+\d*")

DIE, CELL, BLOCK, BLOCK_NAME, ISLAND, ISLAND_NAME, USED, USED_NAME = range(8)
STYLE = {
    DIE: ("#000000", None, 2),
    CELL: ("#c8c8d4", "#e4e4ec", 0),
    BLOCK: ("#1f4e9c", "#d8e2f4", 2),
    BLOCK_NAME: ("#1f4e9c", "#1f4e9c", 0),
    ISLAND: ("#8a1000", "#ff3010", 1),
    ISLAND_NAME: ("#8a1000", "#8a1000", 0),
    USED: ("#0a5a14", "#20c040", 2),
    USED_NAME: ("#0a5a14", "#0a5a14", 0),
}


def read_lef(files):
    macros = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                macros[macro] = {"class": "", "size": None}
            elif macro and words[:1] == ["CLASS"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
    return macros


def read_def(name):
    text = open(name).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA(.*?);", text).group(1)
    points = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    components = []
    for statement in section.split(";")[1:]:
        match = placed.search(statement)
        if match:
            instance, master, x, y, orient = match.groups()
            components.append((instance.replace("\\", ""), master, int(x) / unit, int(y) / unit, orient))
    return points, components


def label(cell, layer, text, centre, size, vertical=False):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    name = db.DText(text, db.DTrans(rotation, centre - db.DPoint()), size, 2)
    name.halign = db.HAlign.HAlignCenter
    name.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(name)


def read_used(name):
    """Spares that an ECO's table puts into use, by island."""
    used = {}
    for line in open(name):
        words = line.split()
        if words and words[0] == "spare":
            island = "spare_" + words[2]
            used[island] = used.get(island, 0) + 1
    if not used:
        sys.exit(f"spare_picture: {name} uses no spare")
    return used


def main():
    arguments = sys.argv[1:]
    used = {}
    while "--used" in arguments:
        index = arguments.index("--used")
        for island, count in read_used(arguments[index + 1]).items():
            used[island] = used.get(island, 0) + count
        del arguments[index:index + 2]
    def_file, picture, width = arguments[0], arguments[1], int(arguments[2])
    macros = read_lef(arguments[3:])
    outline, components = read_def(def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {key: layout.layer(key, 0) for key in STYLE}
    top.shapes(layers[DIE]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    die = top.dbbox()
    area = die.enlarged(0.02 * die.width(), 0.02 * die.width())
    pixel = area.width() / width
    marker = 0.015 * die.width()

    # cells, blocks and island members
    islands = {}
    names = []
    for instance, master, x, y, orient in components:
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"spare_picture: no size for {master} ({instance}) in the LEF files")
        kind = macros[master]["class"]
        if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER"):
            continue
        width_um, height_um = macros[master]["size"]
        if orient in SWAPPED:
            width_um, height_um = height_um, width_um
        box = db.DBox(x, y, x + width_um, y + height_um)
        spare = SPARE.fullmatch(instance)
        if spare:
            islands[spare.group(1)] = islands.get(spare.group(1), db.DBox()) + box
        if not kind.startswith("BLOCK"):
            top.shapes(layers[CELL]).insert(box)
            continue

        # A name too long for its block at a legible size loses its last levels.
        top.shapes(layers[BLOCK]).insert(box)
        vertical = box.height() > box.width()
        length = 0.9 * max(box.width(), box.height())
        name = instance
        while "." in name and length / (0.9 * len(name)) < 8 * pixel:
            name = name.rsplit(".", 1)[0]
        size = max(8 * pixel, min(14 * pixel, length / (0.9 * len(name))))
        label(top, layers[BLOCK_NAME], name, box.center(), size, vertical)
        half = db.DVector(0.45 * size * len(name), 0.5 * size)
        if vertical:
            half = db.DVector(half.y, half.x)
        names.append(db.DBox(box.center() - half, box.center() + half))
    print(f"spare_picture: {len(components)} components, {len(islands)} spare islands in {def_file}")
    if not islands:
        sys.exit(f"spare_picture: no spare islands in {def_file}")
    missing = set(used) - set(islands)
    if missing:
        sys.exit(f"spare_picture: islands of the table not in {def_file}: {' '.join(sorted(missing))}")

    # One marker per island, and its name beside it where it overlaps the fewest other names and
    # markers.
    size = 10 * pixel
    taken = []
    for island, cells in islands.items():
        shape = db.DBox(cells.center(), cells.center()).enlarged(marker / 2, marker / 2)
        if island in used:
            shape = shape.enlarged(marker / 4, marker / 4)
        top.shapes(layers[USED if island in used else ISLAND]).insert(shape)
        taken.append(shape)
    taken += names
    for island, cells in sorted(islands.items()):
        name = island.removeprefix("spare_")
        if island in used:
            name += f" ({used[island]} used)"
        half = db.DVector(0.45 * size * len(name) + 3 * pixel, 0.5 * size + pixel)
        places = []
        for x, y in ((0, -1), (0, 1), (1, 0), (-1, 0), (1, -1), (1, 1), (-1, -1), (-1, 1)):
            centre = cells.center() + db.DVector(x * (marker / 2 + half.x), y * (marker / 2 + half.y))
            space = db.DBox(centre - half, centre + half)
            if area.contains(space.p1) and area.contains(space.p2):
                places.append((sum(space.overlaps(other) for other in taken), space))
        space = min(places, key=lambda place: place[0])[1]
        taken.append(space)
        label(top, layers[USED_NAME if island in used else ISLAND_NAME], name, space.center(), size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # font 2 is a stroke font that follows the size and rotation of each text
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (frame, fill, line) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{key}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(width * area.height() / area.width())
    view.save_image_with_options(picture, width, height, 0, 2, 0, area, False)
    print(f"spare_picture: wrote {picture} ({width} x {height})")


main()
