import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import spare_cells

# kinds that can take a cell, by the cell's function, the natural kind first, with how
TAKERS = [
    (r"DFF\w*", ("flop",), "the spare flop with its clock and data moved to the fix, and an inverter spare where the cell has Q"),
    (r"AO22", ("mux", "andor"), "AO22 as it is, or AO33 with A3 and B3 tied high"),
    (r"AO21", ("mux", "andor"), "AO22 with B2 tied high, or AO33 with A3, B2 and B3 tied high"),
    (r"AND2", ("mux", "andor"), "AO22 with B1 tied low, or AO33 with A3 tied high and B1 tied low"),
    (r"BUF", ("buf", "mux", "andor"),
     "the spare buffer, AO22 with A2 tied high and B1 tied low, or AO33 likewise with A3 tied high"),
    (r"AO32", ("andor",), "AO33 with B3 tied high"),
    (r"AO33", ("andor",), "AO33 as it is"),
    (r"AO31", ("andor",), "AO33 with B2 and B3 tied high"),
    (r"AND3", ("andor",), "AO33 with B1 tied low"),
    (r"OR2", ("orand", "mux", "andor"),
     "OA211 with B and C tied high, AO22 with A2 and B2 tied high, or AO33 with A2, A3, B2 and B3 tied high"),
    (r"OA211", ("orand",), "OA211 as it is"),
    (r"OA21", ("orand",), "OA211 with C tied high"),
    (r"NAND2", ("nand",), "NAND2 as it is"),
    (r"NOR2", ("nor",), "NOR2 as it is"),
    (r"XOR2", ("xor",), "XOR2 as it is"),
    (r"XNOR2", ("xor",), "XOR2 with an inverter spare on its output, which the matching does not count"),
    (r"INV", ("inv", "nand", "nor"), "INV as it is, NAND2 with B tied high, or NOR2 with B tied low"),
]


def function(master):
    found = re.match(r"([A-Z][A-Z0-9]*?)x(p?\d+)[a-z]*_", master)
    return found.group(1) if found else master


def takers(master):
    for pattern, kinds, reason in TAKERS:
        if re.fullmatch(pattern, function(master)):
            return pattern, kinds, reason
    return None, (), None


def read_eco_list(path):
    sections = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if not line[0].isspace() and len(fields) == 2 and fields[1].isdigit():
                section = fields[0]
                sections[section] = {"count": int(fields[1]), "cells": []}
            elif line[0].isspace() and len(fields) == 2 and section:
                sections[section]["cells"].append((fields[0], fields[1]))
            else:
                raise spare_cells.InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    for name, section in sections.items():
        if len(section["cells"]) != section["count"]:
            raise spare_cells.InputError(f"{path}: {name} announces {section['count']} cells, lists {len(section['cells'])}")
    if "added" not in sections:
        raise spare_cells.InputError(f"{path} has no section added")
    return sections


def match(cells, spares, costs):
    """Minimum-cost assignment of the most cells to distinct spares, by successive shortest paths.
    costs[i] maps a spare index to the cost of cell i on it."""
    source, sink = 0, 1 + len(cells) + len(spares)
    graph = [[] for _ in range(sink + 1)]

    def edge(a, b, cost):
        graph[a].append([b, 1, cost, len(graph[b])])
        graph[b].append([a, 0, -cost, len(graph[a]) - 1])

    for i in range(len(cells)):
        edge(source, 1 + i, 0)
        for j, cost in costs[i].items():
            edge(1 + i, 1 + len(cells) + j, cost)
    for j in range(len(spares)):
        edge(1 + len(cells) + j, sink, 0)

    while True:
        distance = [None] * (sink + 1)
        previous = [None] * (sink + 1)
        distance[source] = 0
        changed = True
        while changed:
            changed = False
            for node in range(sink + 1):
                if distance[node] is None:
                    continue
                for index, (target, capacity, cost, _) in enumerate(graph[node]):
                    if capacity and (distance[target] is None or distance[node] + cost < distance[target]):
                        distance[target] = distance[node] + cost
                        previous[target] = (node, index)
                        changed = True
        if distance[sink] is None:
            break
        node = sink
        while node != source:
            parent, index = previous[node]
            graph[parent][index][1] -= 1
            target, _, _, back = graph[parent][index]
            graph[target][back][1] += 1
            node = parent

    assigned = {}
    for i in range(len(cells)):
        for target, capacity, _, _ in graph[1 + i]:
            if target > len(cells) and target < sink and capacity == 0:
                assigned[i] = target - 1 - len(cells)
    return assigned


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_layout", help="release 1.2's top with ECO 1")
    parser.add_argument("eco_list", help="ECO 1's added and removed cells")
    parser.add_argument("layout", help="release 2.1's top with its spare islands")
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--config", required=True, help="the top's islands and distance")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        kinds, ties = spare_cells.read_kinds(arguments.kinds)
        units, gap, limit = spare_cells.read_config(arguments.config)
        sections = read_eco_list(arguments.eco_list)
        macros = spare_cells.read_lef(arguments.lef)
        eco = spare_cells.read_def(arguments.eco_layout)
        layout = spare_cells.read_def(arguments.layout)
        for level in (eco, layout):
            for name, component in level["components"].items():
                if component["master"] not in macros and (name.startswith("spare_") or name.startswith("eco1")):
                    raise spare_cells.InputError(f"no LEF for {component['master']}")

        cells = []
        for name, master in sections["added"]["cells"]:
            component = eco["components"].get(name)
            if component is None or component["place"] is None:
                raise spare_cells.InputError(f"{arguments.eco_layout} has no placed cell {name}")
            if component["master"] != master:
                raise spare_cells.InputError(f"{name} is {component['master']} in {arguments.eco_layout}, {master} in the list")
            cells.append((name, master, spare_cells.centre(eco, macros, name)))

        _, expected = spare_cells.expected_spares(kinds, ties, units, gap)
        spares = sorted((name, expected[name][1], spare_cells.centre(layout, macros, name))
                        for name, component in layout["components"].items()
                        if name in expected and expected[name][1] not in ("tielo", "tiehi")
                        and component["master"] == expected[name][2] and component["place"])
        if not spares:
            raise spare_cells.InputError(f"{arguments.layout} has no spare cell of the plan")
        foreign = sorted(name for name, component in layout["components"].items()
                         if name.startswith("spare_") and (name not in expected or component["master"] != expected[name][2]))
    except (OSError, ValueError, IndexError, KeyError, spare_cells.InputError) as error:
        print(f"eco1_spare_map: {error}")
        return 2

    # Cost in nm, then the rank of the kind, so that the total distance decides and the natural
    # kind only breaks a tie.
    costs = []
    for name, master, place in cells:
        _, kinds_taking, _ = takers(master)
        options = {}
        for j, (_, kind, spare_place) in enumerate(spares):
            if kind in kinds_taking:
                distance = spare_cells.manhattan(place, spare_place)
                if distance <= limit:
                    options[j] = round(distance * 1000) * 100 + kinds_taking.index(kind)
        costs.append(options)
    assigned = match(cells, spares, costs)

    same_floor = eco.get("die") == layout.get("die") and all(
        eco["components"].get(pipe, {}).get("place") == layout["components"].get(pipe, {}).get("place")
        for pipe in ("u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"))

    rows = []
    for i, (name, master, place) in enumerate(cells):
        if i in assigned:
            spare, kind, spare_place = spares[assigned[i]]
            rows.append((name, master, f"{place[0]:.2f}, {place[1]:.2f}", spare, kind,
                         f"{spare_cells.manhattan(place, spare_place):.1f}"))
        else:
            rows.append((name, master, f"{place[0]:.2f}, {place[1]:.2f}", "none", "", ""))

    short = [i for i in range(len(cells)) if i not in assigned]
    natural = Counter(takers(master)[1][0] if takers(master)[1] else "none" for _, master, _ in cells)
    used = Counter(spares[j][1] for j in assigned.values())
    near = Counter(spares[j][1] for j in {j for options in costs for j in options})
    total = Counter(kind for _, kind, _ in spares)
    kind_rows = [(kind, natural[kind], used[kind], near[kind], total[kind]) for kind, _, _ in kinds]

    eco_name = arguments.eco_layout
    text = [
        "ECO 1 on the spare cells of release 2.1",
        "=======================================",
        "",
        f"This record is generated by ``flow/int_sink_r21/eco1_spare_map.py`` from ``{eco_name}`` and "
        f"``{arguments.eco_list}`` (release 1.2's top with ECO 1) and from ``{arguments.layout}`` "
        "(release 2.1's top with its spare islands).",
        "",
        f"ECO 1 adds {len(cells)} cells to release 1.2's top. Each of them is mapped here, from its place in that "
        f"layout, to a distinct spare cell of release 2.1's top of a kind that can take it, within the top's "
        f"spare distance of {limit:g} um (Manhattan, between cell centres). The assignment is an exact "
        "minimum-cost matching: it gives a spare to as many cells as can have one, at the least total distance, "
        "and takes the natural kind only where two choices are equally near.",
        "",
        ("The two tops have the same die and the same partition places, so a place in one stands for the same "
         "place in the other." if same_floor else
         "The two tops differ in their die or partition places, so the places of release 1.2 are only a guide "
         "to where the logic sits in release 2.1."),
        "",
        f"The {sections['removed']['count'] if 'removed' in sections else 0} gates that ECO 1 removes need no "
        "spare, because a metal fix leaves them in place with their pins disconnected.",
        "",
        "Result",
        "------",
        "",
    ]
    if foreign:
        text += [f"{len(foreign)} spare cells of the layout (such as {foreign[0]}) are not named or not made as "
                 "the plan says and are not used.", ""]
    if not short:
        text.append(f"Every added cell has a spare, at {sum(float(row[5]) for row in rows):.1f} um in all and "
                    f"{max(float(row[5]) for row in rows):.1f} um at most.")
        exhausted = [kind for kind, _, _ in kinds if used[kind] and used[kind] == near[kind]]
        if exhausted:
            text.append(f"Every near spare of kind {' and '.join(exhausted)} is taken, so a further fix in the same "
                        "area would find none there.")
    else:
        text.append(f"{len(short)} of the {len(cells)} added cells {'is' if len(short) == 1 else 'are'} short of a spare:")
        text.append("")
        for i in short:
            name, master, _ = cells[i]
            _, kinds_taking, _ = takers(master)
            if not kinds_taking:
                reason = f"no spare kind takes {master}"
            elif not costs[i]:
                reason = f"no spare of kind {' or '.join(kinds_taking)} lies within {limit:g} um"
            else:
                reason = (f"its {len(costs[i])} spares of kind {' or '.join(kinds_taking)} within {limit:g} um "
                          "are all taken by other added cells")
            text.append(f"- {name} ({master}): {reason}.")
    text += [
        "",
        "Counts by kind",
        "--------------",
        "",
        f"The needed count is that of the added cells whose natural kind it is. A spare is near when it lies "
        f"within {limit:g} um of an added cell that its kind can take.",
        "",
        table(("kind", "needed", "assigned", "near", "in the top"), kind_rows),
        "Added cells",
        "-----------",
        "",
        "Places are cell centres in release 1.2's top, in um.",
        "",
        table(("cell", "master", "place", "spare", "kind", "distance (um)"), rows),
        "Kinds that take each master",
        "---------------------------",
        "",
        "An input that a cell does not use is tied to the island's tie-high or tie-low cell.",
        "",
        table(("master", "kinds", "how"),
              sorted({(master, ", ".join(takers(master)[1]) or "none", takers(master)[2] or "")
                      for _, master, _ in cells})),
    ]
    text += [
        "Not checked",
        "-----------",
        "",
        "The mapping goes by kind and distance alone. The spares are RVT cells, while some added cells are SLVT, "
        "and an and-or spare that stands in for a smaller gate is slower, so the timing of the fix on the spares, "
        "its routes and its equivalence "
        "are left to the ECO's own run. The spares are taken as the layout places them, and the spare check of "
        "that layout must pass for the mapping to hold.",
        "",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    if foreign:
        print(f"eco1_spare_map: {len(foreign)} spare cells are not the plan's and are left out ({foreign[0]})")
    print(f"eco1_spare_map: {len(cells) - len(short)} of {len(cells)} added cells have a spare, "
          f"record in {arguments.output}")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
