#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into internal wires.

Usage: drop_ports.py IN OUT PORT...
The equivalence check compares functional outputs only, so the scan outputs that the
layout adds are taken off the netlist as they are taken off the reference.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    found = set()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in ports]
    found.update(n for n in names if n in ports)
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1 or port not in found:
            sys.exit(f"{source}: output port {port} not found exactly once")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
