#!/usr/bin/env python3
"""Compare an ECO's final DEF with the release's: every line must be the same, but the entries of
the nets that the ECO changed, added or removed in the NETS section and that section's count.
Prints the nets that differ and the layers of their wiring before and after; exits 1 on any
other difference."""

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def split_nets(lines, path):
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"eco_def_diff: {path} has no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        sys.exit(f"eco_def_diff: {path}: NETS has no end")
    nets = {}
    current = None
    for line in lines[start + 1:end]:
        found = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not found:
                sys.exit(f"eco_def_diff: {path}: a line outside a net: {line.strip()}")
            current = found.group(1)
            nets[current] = []
        nets[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"eco_def_diff: {path}: net {current} has no end")
    return lines[:start], nets, lines[end:]


def layers(entry):
    text = " ".join(entry)
    found = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    found |= {"V" + via[3] for via in re.findall(r"\bVIA\d\d\b", text)}
    return sorted(found, key=lambda name: (int(name[1:]), name[0] == "V"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("final")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--removed", required=True, help="file of the removed nets, one a line")
    arguments = parser.parse_args()

    def names(path):
        with open(path) as handle:
            return {re.sub(r"([\[\]/])", r"\\\1", line.strip()) for line in handle if line.strip()}

    changed = names(arguments.nets)
    removed = names(arguments.removed)
    head_a, nets_a, tail_a = split_nets(read(arguments.release), arguments.release)
    head_b, nets_b, tail_b = split_nets(read(arguments.final), arguments.final)
    failures = []
    if head_a != head_b:
        index = next(i for i, (a, b) in enumerate(zip(head_a, head_b)) if a != b) if len(head_a) == len(head_b) \
            else min(len(head_a), len(head_b))
        failures.append(f"the DEF differs ahead of NETS, first at line {index + 1}")
    if tail_a != tail_b:
        failures.append("the DEF differs after NETS")
    for name in sorted(set(nets_a) | set(nets_b)):
        before = nets_a.get(name)
        after = nets_b.get(name)
        if before == after:
            continue
        if name in removed and after is None:
            print(f"eco_def_diff: removed {name}, wiring on {' '.join(layers(before)) or 'none'}")
        elif name in changed:
            print(f"eco_def_diff: changed {name}, wiring on {' '.join(layers(before or [])) or 'none'}"
                  f" before and {' '.join(layers(after or [])) or 'none'} after")
        else:
            failures.append(f"net {name} differs and the ECO did not change it")
    for failure in failures:
        print(f"eco_def_diff: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"eco_def_diff: only the {len(changed)} changed and {len(removed)} removed nets differ")


if __name__ == "__main__":
    main()
