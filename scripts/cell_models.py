#!/usr/bin/env python3
"""Wrappers that give the kit's RVT cell models the names of the LVT and SLVT cells in netlists."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)


def kit_modules(paths):
    """Ports of every module in the model files, in order, with their directions."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            order = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[name] = [(port, directions.get(port, "input")) for port in order]
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-q", default="0.05", help="register output delay in ns")
    options = parser.parse_args()

    cells = set()
    for netlist in options.netlist:
        with open(netlist) as handle:
            cells.update(CELL.findall(handle.read()))
    cells = sorted(cells)
    modules = kit_modules(options.models)

    # Registers get a small output delay. Without it, in a simulation with no cell delays, a
    # flop behind a clock gate or an extra clock buffer samples its neighbour's new value.
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for base, threshold in cells:
        model = f"{base}_ASAP7_75t_R"
        if model not in modules:
            missing.append(f"{base}_ASAP7_75t_{threshold}")
            continue
        ports = modules[model]
        header = f" ({', '.join(port for port, _ in ports)})" if ports else ""
        register = REGISTER.match(base) is not None
        lines.append(f"module {base}_ASAP7_75t_{threshold}{header};")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if register and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{options.clock_to_q} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        print(f"cell-models: no RVT model of {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell-models: {len(cells)} cells mapped to their RVT models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
