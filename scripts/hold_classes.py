#!/usr/bin/env python3
"""Hold buffers of a final netlist by the kind of path they sit on: scan, functional or port."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=]))")
BUFFER = re.compile(r"^(BUF|HB)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
# hold repair's buffers, and those that the top's ECO puts on the short bank links
HOLD_NAMES = ("hold", "return_hold")


class ParseError(Exception):
    pass


def lef_pins(paths):
    """Direction of every signal pin of every macro in the LEF files, by master and pin."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[master].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise ParseError("netlist ends too early")
        return self.items[self.index]

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise ParseError(f"expected {value or kind}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item[1]

    def signal(self):
        """A net, a bit of a bus, or a constant (returned as None)."""
        if self.peek()[0] == "constant":
            self.take()
            return None
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.take()
            bit = self.take("number")
            self.take("symbol", "]")
            name = f"{name}[{bit}]"
        return name


def parse(text, masters):
    """Ports by bit with their direction, and every instance with its master and pin nets."""
    reader = Reader(text)
    reader.take("name", "module")
    module = reader.take("name")
    reader.take("symbol", "(")
    while reader.peek() != ("symbol", ")"):
        reader.take()
    reader.take("symbol", ")")
    reader.take("symbol", ";")

    ports = {}
    instances = []
    while True:
        keyword = reader.take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            bits = [None]
            if reader.peek() == ("symbol", "["):
                reader.take()
                high = int(reader.take("number"))
                reader.take("symbol", ":")
                low = int(reader.take("number"))
                reader.take("symbol", "]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = reader.take("name")
                if keyword != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = keyword
                if reader.peek() == ("symbol", ";"):
                    reader.take()
                    break
                reader.take("symbol", ",")
            continue
        if keyword not in masters:
            raise ParseError(f"{keyword}: no such cell or block in the LEF files, or a statement not understood")
        pins = masters[keyword]
        name = reader.take("name")
        reader.take("symbol", "(")
        connections = {}
        while reader.peek() != ("symbol", ")"):
            reader.take("symbol", ".")
            pin = reader.take("name")
            reader.take("symbol", "(")
            if reader.peek() == ("symbol", "{"):
                reader.take()
                members = [reader.signal()]
                while reader.peek() == ("symbol", ","):
                    reader.take()
                    members.append(reader.signal())
                reader.take("symbol", "}")
                bits = sorted((int(key[len(pin) + 1:-1]) for key in pins if key.startswith(pin + "[")), reverse=True)
                if len(bits) != len(members):
                    raise ParseError(f"{name}.{pin}: {len(members)} nets for {len(bits)} bits")
                for bit, net in zip(bits, members):
                    connections[f"{pin}[{bit}]"] = net
            elif reader.peek() == ("symbol", ")"):
                connections[pin] = None
            else:
                connections[pin] = reader.signal()
            reader.take("symbol", ")")
            if reader.peek() == ("symbol", ","):
                reader.take()
        reader.take("symbol", ")")
        reader.take("symbol", ";")
        for pin in connections:
            if pin not in pins:
                raise ParseError(f"{name}: {keyword} has no signal pin {pin}")
        instances.append((name, keyword, connections))
    return module, ports, instances


def classify(ports, instances, masters):
    """Class of every hold buffer, by name."""
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    for name, master, connections in instances:
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net is None:
                continue
            if masters[master][pin] == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)

    def is_buffer(name):
        return name in cells and BUFFER.match(cells[name][0])

    def through(name, direction):
        master, connections = cells[name]
        nets = [net for pin, net in connections.items() if masters[master][pin] == direction]
        if len(nets) != 1 or nets[0] is None:
            raise ParseError(f"{name}: buffer with {len(nets)} {direction} nets")
        return nets[0]

    def ends(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                found.append("port")
            for name, pin in loads[net]:
                master = cells[name][0]
                if is_buffer(name):
                    pending.append(through(name, "output"))
                elif (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                    found.append("scan")
                else:
                    found.append("functional")
        return found

    def start(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, pin = drivers[net]
            if name == "port":
                return "port"
            if not is_buffer(name):
                return "cell"
            net = through(name, "input")
        return "undriven"

    classes = {}
    for name, master, connections in instances:
        if not name.startswith(HOLD_NAMES):
            continue
        if not BUFFER.match(master):
            raise ParseError(f"{name}: hold instance of {master}, which is no buffer")
        found = set(ends(through(name, "output")))
        if found == {"scan"}:
            classes[name] = "scan"
        elif "port" in found or start(through(name, "input")) == "port":
            classes[name] = "port"
        else:
            classes[name] = "functional"
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--lef", action="append", required=True, help="cell or block LEF, repeatable")
    parser.add_argument("--report", help="table of counts, one line a level")
    parser.add_argument("--list", help="every hold buffer with its level and class")
    options = parser.parse_args()

    masters = lef_pins(options.lef)
    lines = [f"{'level':<12} {'hold':>6} {'scan':>6} {'functional':>10} {'port':>6}"]
    listing = []
    for item in options.netlists:
        level, _, path = item.partition("=")
        if not path:
            print(f"hold-classes: {item} is not LEVEL=NETLIST", file=sys.stderr)
            return 2
        try:
            with open(path) as handle:
                module, ports, instances = parse(handle.read(), masters)
            classes = classify(ports, instances, masters)
        except (OSError, ParseError) as error:
            print(f"hold-classes: {path}: {error}", file=sys.stderr)
            return 1
        if not instances:
            print(f"hold-classes: {path}: no instances in module {module}", file=sys.stderr)
            return 1
        counts = Counter(classes.values())
        lines.append(f"{level:<12} {len(classes):>6} {counts['scan']:>6} {counts['functional']:>10} {counts['port']:>6}")
        listing += [f"{level} {name} {kind}" for name, kind in sorted(classes.items())]

    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.list:
        with open(options.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
