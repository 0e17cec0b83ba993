#!/usr/bin/env python3
"""Wires of a metal-only change: what changed between the base's and the changed top's DEF."""

import argparse
import collections
import re
import sys


def read_nets(path):
    """Routing statements of each net and special net, and the DEF's units."""
    nets = {}
    units = None
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if re.match(r"^(SPECIALNETS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
                continue
            if stripped in ("END NETS", "END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                name = (section, stripped.split()[1])
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                nets[name] = statements(" ".join(text))
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets, units


def statements(text):
    """The net's wiring as a multiset of statements, each starting with its layer."""
    found = collections.Counter()
    for match in re.finditer(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (.*?)(?= NEW | \+ [A-Z]| ;|$)", text):
        found[" ".join(match.group(1).split())] += 1
    return found


def measure(statement, units):
    """Wire length (um) on the statement's layer and the via layers that it crosses."""
    tokens = statement.split()
    layer = tokens[0]
    points = []
    vias = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            points.append(tokens[index + 1:end])
            index = end + 1
            continue
        if token in ("RECT", "MASK", "TAPERRULE", "STYLE"):
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            index += 2
            continue
        via = re.match(r"^VIA(\d)(\d)", token, re.I) or re.match(r"^via(\d)_(\d)", token)
        if via:
            vias.append(f"V{via.group(1)}")
        elif token not in ("TAPER", "VIRTUAL"):
            vias.append(token)
        index += 1
    length = 0.0
    last = None
    for point in points:
        x, y = point[0], point[1]
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            length += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    return layer, length / units, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--record", required=True, help="the change's record, with the touched nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    touched = set()
    with open(args.record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                touched.add(fields[1])
    if not touched:
        sys.exit(f"{args.record}: no touched nets")

    base, units = read_nets(args.base)
    changed, _ = read_nets(args.changed)
    differing = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
    neighbours = [name for name in differing if name[1] not in touched]
    layers = set()
    added = collections.Counter()
    removed = collections.Counter()
    for name in differing:
        before = base.get(name, collections.Counter())
        after = changed.get(name, collections.Counter())
        for statement, count in (after - before).items():
            layer, length, vias = measure(statement, units)
            layers.add(layer)
            layers.update(vias)
            added[layer] += length * count
            for via in vias:
                added[via] += count
        for statement, count in (before - after).items():
            layer, length, vias = measure(statement, units)
            layers.add(layer)
            layers.update(vias)
            removed[layer] += length * count
            for via in vias:
                removed[via] += count

    order = sorted(layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0] == "M"))
    with open(args.output, "w") as report:
        report.write(f"nets whose wires changed: {len(differing)}\n")
        report.write(f"of them touched by the change: {len(differing) - len(neighbours)} of {len(touched)}\n")
        report.write(f"others: {len(neighbours)}\n")
        for section, name in neighbours:
            report.write(f"  {section.lower()} {name}\n")
        report.write(f"layers changed: {' '.join(order)}\n")
        report.write(f"{'layer':6} {'added':>10} {'removed':>10}  (um of wire, or vias)\n")
        for layer in order:
            if layer.startswith("V"):
                report.write(f"{layer:6} {added[layer]:10d} {removed[layer]:10d}\n")
            else:
                report.write(f"{layer:6} {added[layer]:10.2f} {removed[layer]:10.2f}\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
