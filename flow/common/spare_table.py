"""Table of a level's spare islands for doc/integration.rst: each island's cells, its extent and
its centre on the routed layout, from the level's DEF and the kit's cell LEFs."""

import argparse
import collections
import glob
import os
import re
import sys


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def spare_cells(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    for match in re.finditer(r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:SOURCE \w+ \+ )?(PLACED|FIXED|FIRM)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end]):
        cells.append((match.group(1), match.group(2), int(match.group(4)) / units, int(match.group(5)) / units))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    sizes = cell_sizes(args.lef_dir)
    islands = collections.OrderedDict()
    for name, master, x, y in spare_cells(args.def_path):
        island = re.sub(r"_(tielo|tiehi|[a-z]+\d+)$", "", name)
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        islands.setdefault(island, []).append((x, y, x + width, y + height))
    if not islands:
        sys.exit(f"{args.def_path}: no spare cells")

    def key(name):
        unit, index = name.rsplit("_", 1)
        return (unit, int(index))

    print(f".. csv-table:: {args.title}")
    print("   :header: Island, Cells, x from (um), x to (um), y from (um), y to (um), Centre (um)")
    print()
    for island in sorted(islands, key=key):
        boxes = islands[island]
        x0 = min(b[0] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y0 = min(b[1] for b in boxes)
        y1 = max(b[3] for b in boxes)
        print(f"   {island}, {len(boxes)}, {x0:.3f}, {x1:.3f}, {y0:.3f}, {y1:.3f}, "
              f"\"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})\"")
    print()


if __name__ == "__main__":
    main()
