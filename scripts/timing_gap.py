#!/usr/bin/env python3
"""Worst slack of each path class in the flow's final timing and in sign-off's, and the gap."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = [
    ("write bus", None, r"u_bank\d+/wr_"),
    ("forward", r"u_bank\d+/fwd_", None),
    ("result", r"u_bank\d+/res_", None),
    ("drain", r"u_bank\d+/drn_", None),
    ("release", r"u_bank\d+/rel_", None),
]
OTHER = "other"

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"setup": "max", "hold": "min"}

FLOW_ROW = re.compile(r"^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+|-?INF)$")
FLOW_SKIP = re.compile(r"^(\[(INFO|WARNING) |Warning \d+: |Startpoint\s+Endpoint\s+Slack$|-+$)")


class ReportError(Exception):
    pass


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.match(start_pattern, start):
            continue
        if end_pattern and not re.match(end_pattern, end):
            continue
        return name
    return OTHER


def keep_worst(table, end, start, slack):
    if end not in table or slack < table[end][1]:
        table[end] = (start, slack)


def read_flow(path):
    """Endpoint to (startpoint, slack in ps) from a summary path report of the layout tool."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or FLOW_SKIP.match(line):
            continue
        match = FLOW_ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: not a path line: {line[:80]}")
        start, end, slack = match.groups()
        keep_worst(table, end, start, float(slack))
    if not table:
        raise ReportError(f"{path}: no paths")
    return table


def read_signoff(path, check):
    """Endpoint to (startpoint, slack in ps) from the slack rows of sign-off's timing table."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: slack row with {len(fields)} fields")
        _, kind, _, _, slack, end, start = fields
        if kind != CHECKS[check]:
            continue
        try:
            value = float(slack) * 1000.0
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{slack}' is not a number") from None
        keep_worst(table, end, start, value)
    if not table:
        raise ReportError(f"{path}: no {check} slack rows")
    return table


def worst_by_class(table, ends):
    worst = {}
    for end in ends:
        start, slack = table[end]
        name = path_class(start, end)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    return worst


def compare(ways, signoff):
    ends = set(signoff)
    for table in ways.values():
        ends &= set(table)
    ends = sorted(ends)
    if not ends:
        raise ReportError("no endpoint is in every report")
    counts = {}
    for end in ends:
        name = path_class(signoff[end][0], end)
        counts[name] = counts.get(name, 0) + 1
    worst = {label: worst_by_class(table, ends) for label, table in ways.items()}
    return ends, counts, worst, worst_by_class(signoff, ends)


def table_text(title, ends, counts, worst, signoff_worst, ways, signoff, detail):
    labels = list(ways)
    width = max(9, *(len(label) for label in labels))
    header = f"{'class':<10} {'endpoints':>9} " + " ".join(f"{label:>{width}}" for label in labels)
    header += f" {'sign-off':>9} " + " ".join(f"{'gap ' + label:>{width + 4}}" for label in labels)
    lines = [title, header]
    for name in [entry[0] for entry in CLASSES] + [OTHER]:
        if name not in counts:
            lines.append(f"{name:<10} {0:>9} " + " ".join(f"{'-':>{width}}" for _ in labels)
                         + f" {'-':>9} " + " ".join(f"{'-':>{width + 4}}" for _ in labels))
            continue
        signoff_slack = signoff_worst[name][0]
        slacks = [worst[label][name][0] for label in labels]
        lines.append(f"{name:<10} {counts[name]:>9} " + " ".join(f"{slack:>{width}.1f}" for slack in slacks)
                     + f" {signoff_slack:>9.1f} "
                     + " ".join(f"{slack - signoff_slack:>{width + 4}.1f}" for slack in slacks))
        if detail:
            _, start, end = signoff_worst[name]
            at_end = ", ".join(f"{label} {ways[label][end][1]:.1f}" for label in labels)
            lines.append(f"{'':<10} sign-off worst {start} -> {end}, {at_end}")
    others = ", ".join(f"{len(ways[label]) - len(ends)} in {label} only" for label in labels)
    lines.append(f"{len(ends)} endpoints in all, {others}, {len(signoff) - len(ends)} in sign-off's only")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, help="folder of final_ends_*.txt (column 'flow')")
    parser.add_argument("--way", action="append", default=[], metavar="NAME=FOLDER",
                        help="another folder of final_ends_*.txt, as a column of its own")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--detail", action="store_true", help="name each class's worst path")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    folders = {}
    if args.flow:
        folders["flow"] = args.flow
    for way in args.way:
        label, _, folder = way.partition("=")
        if not label or not folder or label in folders:
            parser.error(f"--way {way}: want a new NAME=FOLDER")
        folders[label] = Path(folder)
    if not folders:
        parser.error("give --flow or --way")

    blocks = []
    try:
        for check in CHECKS:
            for corner, signoff_corner in CORNERS.items():
                signoff = read_signoff(args.signoff / "timing" / args.mode / signoff_corner / "sta.tsv", check)
                ways = {label: read_flow(folder / f"final_ends_{check}_{corner}.txt")
                        for label, folder in folders.items()}
                title = f"{check}, {corner} corner against sign-off {args.mode} {signoff_corner} (ps)"
                blocks.append(table_text(title, *compare(ways, signoff), ways, signoff, args.detail))
    except ReportError as error:
        print(f"timing_gap: {error}", file=sys.stderr)
        return 1

    text = "\n\n".join(blocks) + "\n"
    print(text, end="")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
