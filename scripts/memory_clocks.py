#!/usr/bin/env python3
"""Clock pulses of every SRAM clock pin against the cycles in which its port's enable is high."""

import argparse
import math
import re
import sys

MASTER = "fakeregfile_64x64"
ENABLES = {"wclk": "wen_in", "rclk": "ren_in"}
TOLERANCE = 1.01

ACTIVITY = re.compile(r'^set\s+"::so::activity\(((?:[^"\\]|\\.)+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}$')
INSTANCE = re.compile(r"(?:^|;)\s*" + MASTER + r"\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def read_activity(path, problems):
    """Toggle rate and fraction high of every net and pin, by name without the Tcl escapes."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the activity file: {error}")

    activity = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not (text.startswith("set") and "::so::activity(" in text):
            continue
        match = ACTIVITY.match(text)
        if not match:
            problems.append(f"{path}:{number}: activity line not understood: {text[:100]}")
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            problems.append(f"{path}:{number}: activity values not understood: {text[:100]}")
            continue
        if not (math.isfinite(toggles) and toggles >= 0 and 0 <= high <= 1):
            problems.append(f"{path}:{number}: activity out of range: {text[:100]}")
            continue
        if name in activity and activity[name] != (toggles, high):
            problems.append(f"{path}:{number}: second, different activity for {name}")
            continue
        activity[name] = (toggles, high)
    return activity


def read_instances(path):
    """Names of the SRAM instances of a netlist, in their order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    names = []
    for match in INSTANCE.finditer(text):
        name = match.group(1)
        names.append(name[1:] if name.startswith("\\") else name)
    if not names:
        raise CheckError(f"no {MASTER} instance in {path}")
    if len(set(names)) != len(names):
        raise CheckError(f"an instance name repeats in {path}")
    return names


def judge(options):
    lines = []
    problems = []
    unread = []
    try:
        instances = read_instances(options.netlist)
    except CheckError as error:
        unread.append(error)
    try:
        activity = read_activity(options.activity, problems)
    except CheckError as error:
        unread.append(error)
    if unread:
        lines.extend(f"exception: {options.label}: {error}" for error in unread)
        lines.append(f"FAIL {options.label}: not judged")
        return lines

    clocks = dict(options.clock)
    frequencies = {}
    for port in sorted(set(clocks.values())):
        if port not in activity:
            problems.append(f"no activity line for the clock port {port}")
        elif activity[port][0] == 0:
            problems.append(f"the clock port {port} does not toggle")
        else:
            frequencies[port] = activity[port][0] / 2

    judged = failed = 0
    worst = None
    for instance in instances:
        missing = [pin for pin in (*ENABLES, *ENABLES.values()) if f"{instance}.{pin}" not in activity]
        for pin in missing:
            problems.append(f"no activity line for {instance}.{pin}")
        for pin, enable in ENABLES.items():
            port = clocks[pin]
            if pin in missing or enable in missing or port not in frequencies:
                continue

            # pulses and enabled cycles per second
            pulses = activity[f"{instance}.{pin}"][0] / 2
            fraction = activity[f"{instance}.{enable}"][1]
            enabled = fraction * frequencies[port]
            if enabled > 0:
                ratio = pulses / enabled
            else:
                ratio = math.inf if pulses > 0 else 0.0

            verdict = "PASS" if ratio <= TOLERANCE else "FAIL"
            judged += 1
            failed += verdict == "FAIL"
            if worst is None or ratio > worst[0]:
                worst = (ratio, f"{instance}.{pin}")
            lines.append(
                f"{verdict} {options.label} {instance} {pin}: {pulses / 1e6:.1f} pulses/us, "
                f"{pulses / frequencies[port]:.3f} per {port} cycle, {enable} high {fraction:.3f}, "
                f"ratio {ratio:.3f}"
            )

    lines.extend(f"exception: {options.label}: {problem}" for problem in problems)
    pins = f"{judged} clock pins of {len(instances)} {MASTER} macros"
    worst_text = f"worst ratio {worst[0]:.3f} at {worst[1]}" if worst else "no pin judged"
    if problems:
        count = f"{len(problems)} exception" + ("s" if len(problems) > 1 else "")
        lines.append(f"FAIL {options.label}: {count}; {failed} of {pins} over the limit, {worst_text}")
    elif failed:
        lines.append(f"FAIL {options.label}: {failed} of {pins} pulse in more cycles than their enable is high "
                     f"(limit {TOLERANCE}), {worst_text}")
    else:
        lines.append(f"PASS {options.label}: {pins} pulse within their enable (limit {TOLERANCE}), {worst_text}")
    return lines


def clock_pair(text):
    pin, separator, port = text.partition("=")
    if not separator or pin not in ENABLES or not port:
        raise argparse.ArgumentTypeError(f"expected PIN=PORT with PIN one of {', '.join(ENABLES)}: {text}")
    return pin, port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="name of the level or case in the report")
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same level")
    parser.add_argument("--clock", type=clock_pair, action="append", default=[], metavar="PIN=PORT",
                        help="clock port that feeds an SRAM clock pin")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    missing = [pin for pin in ENABLES if pin not in dict(options.clock)]
    if missing:
        parser.error(f"no --clock for {', '.join(missing)}")

    lines = judge(options)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1].startswith("PASS ") else 1


if __name__ == "__main__":
    sys.exit(main())
