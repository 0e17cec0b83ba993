#!/usr/bin/env python3
"""Check that every DRC marker of one rule lies on a black-box macro.

Stands in for sign-off's drc item on a rule that the command judges on the kit's
SRAM abstract (drawn from its LEF pins), until that item can pass. It fails if any
marker of the rule lies outside every placed macro of the given master, if the
marker file holds a line it cannot read, or if it holds no marker of the rule.
"""

import argparse
import re
import sys


def read_components(path, masters):
    """Placed components of the given masters in a DEF: name, master, x, y, orientation (um)."""
    units = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x), int(y), orientation))
    if units is None:
        sys.exit(f"macro_markers: no UNITS line in {path}")
    return [(name, master, x / units, y / units, orientation) for name, master, x, y, orientation in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="sign-off's violations.txt: RULE x1 y1 x2 y2 a line")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--def", dest="top_def", required=True, help="DEF of the level that was judged")
    parser.add_argument("--block-def", default="", help="DEF of a hardened block placed in it")
    parser.add_argument("--block", default="", help="master name of that block")
    parser.add_argument("--macro", required=True, help="master of the black box")
    parser.add_argument("--size", required=True, nargs=2, type=float, help="width and height of the macro (um)")
    arguments = parser.parse_args()

    width, height = arguments.size
    boxes = []
    for _, _, x, y, orientation in read_components(arguments.top_def, {arguments.macro}):
        if orientation not in ("N", "FN", "S", "FS"):
            sys.exit(f"macro_markers: macro orientation {orientation} is not handled")
        boxes.append((x, y, x + width, y + height))
    if arguments.block:
        inner = read_components(arguments.block_def, {arguments.macro})
        for _, _, bx, by, orientation in read_components(arguments.top_def, {arguments.block}):
            if orientation != "N":
                sys.exit(f"macro_markers: block orientation {orientation} is not handled")
            for _, _, x, y, _ in inner:
                boxes.append((bx + x, by + y, bx + x + width, by + y + height))
    if not boxes:
        sys.exit(f"macro_markers: no {arguments.macro} placed")

    inside = 0
    outside = []
    with open(arguments.markers) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"macro_markers: line {number} of {arguments.markers} not read: {line.strip()}")
            if fields[0] != arguments.rule:
                continue
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            if any(left <= min(x1, x2) and max(x1, x2) <= right and bottom <= min(y1, y2) and max(y1, y2) <= top
                   for left, bottom, right, top in boxes):
                inside += 1
            else:
                outside.append((x1, y1, x2, y2))
    if inside + len(outside) == 0:
        sys.exit(f"macro_markers: FAIL no marker of {arguments.rule} in {arguments.markers}")
    for marker in outside[:10]:
        print(f"outside: {arguments.rule} at ({marker[0]:.3f}, {marker[1]:.3f}) ({marker[2]:.3f}, {marker[3]:.3f})")
    verdict = "PASS" if not outside else "FAIL"
    print(f"macro_markers: {verdict} {inside} markers of {arguments.rule} on {len(boxes)} placed {arguments.macro}, "
          f"{len(outside)} elsewhere")
    return 0 if not outside else 1


if __name__ == "__main__":
    sys.exit(main())
