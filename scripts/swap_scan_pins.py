#!/usr/bin/env python3
"""Copy of a netlist with the SI nets of two scan flops swapped, for the scan shift check's failing case."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--first", type=int, default=100, help="index of the first SI pin among all")
    parser.add_argument("--distance", type=int, default=2000, help="how many SI pins later the second is")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    pins = list(SCAN_INPUT.finditer(text))
    second = options.first + options.distance
    if second >= len(pins):
        print(f"swap-scan-pins: only {len(pins)} SI pins", file=sys.stderr)
        return 1
    first_pin = pins[options.first]
    second_pin = pins[second]
    if first_pin.group(1) == second_pin.group(1):
        print("swap-scan-pins: both SI pins are on one net", file=sys.stderr)
        return 1

    swapped = (
        text[: first_pin.start(1)]
        + second_pin.group(1)
        + text[first_pin.end(1) : second_pin.start(1)]
        + first_pin.group(1)
        + text[second_pin.end(1) :]
    )
    with open(options.output, "w") as handle:
        handle.write(swapped)
    print(f"swap-scan-pins: SI nets {first_pin.group(1)} and {second_pin.group(1)} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
