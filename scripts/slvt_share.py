#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of each placed or final DEF."""

import argparse
import re
import sys
from collections import Counter

SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    """Master of every component in the DEF, by instance name."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    result = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            result[words[1]] = words[2]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    failed = False
    for item in options.defs:
        level, path = item.split("=", 1)
        counts = Counter()
        for master in masters(path).values():
            if not STANDARD.search(master):
                counts["macro"] += 1
            elif PHYSICAL.match(master):
                counts["physical"] += 1
            elif SLVT.search(master):
                counts["slvt"] += 1
            else:
                counts["other"] += 1
        logic = counts["slvt"] + counts["other"]
        if logic == 0:
            lines.append(f"exception: {level} has no logic cells in {path}")
            failed = True
            continue
        share = counts["slvt"] / logic
        verdict = "PASS" if share <= options.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(
            f"{verdict} {level}: {counts['slvt']} SLVT of {logic} logic cells, {100 * share:.1f}% "
            f"(limit {100 * options.limit:.0f}%; {counts['physical']} tap and fill cells and "
            f"{counts['macro']} macros not counted) in {path}"
        )

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"slvt-share: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
