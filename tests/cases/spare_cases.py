#!/usr/bin/env python3
"""Writes the spare check's cases: a small core with its own logic and three spare groups."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
GENERATOR = "tests/cases/spare_cases.py"

SITE = 54
ROW_HEIGHT = 270
SITES = 740
ROWS = 74

# pins and widths of the kit's cells used here (inputs, output, width in nm)
CELLS = {
    "DFFHQNx1": (["D", "CLK"], "QN", 1080),
    "SDFHx1": (["D", "SE", "SI", "CLK"], "QN", 1350),
    "NAND2x1": (["A", "B"], "Y", 324),
    "NOR2x1": (["A", "B"], "Y", 324),
    "INVx1": (["A"], "Y", 162),
    "AOI21x1": (["A1", "A2", "B"], "Y", 432),
    "BUFx2": (["A"], "Y", 270),
    "HB1xp67": (["A"], "Y", 216),
    "TIELOx1": ([], "L", 162),
    "TIEHIx1": ([], "H", 162),
    "TAPCELL": ([], None, 108),
    "FILLER": ([], None, 108),
    "DECAPx2": ([], None, 324),
}
FUNCTION_MIX = ["DFFHQNx1", "NAND2x1", "INVx1", "NOR2x1", "AOI21x1",
                "DFFHQNx1", "NAND2x1", "BUFx2", "INVx1", "HB1xp67"]

# Each group: one scan flop, a NAND, two inverters and a tie cell of each level.
GROUP = [("sdfh", "SDFHx1"), ("nand2", "NAND2x1"), ("inv", "INVx1"), ("inv", "INVx1"),
         ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1")]
GROUP_X_UM = {"g00": 5.0, "g01": 19.0, "g02": 33.0}
GROUP_ROW = 36


def master(cell):
    return f"{cell}_ASAP7_75t_L"


def orient(row):
    return "FS" if row % 2 == 0 else "N"


def snap(x_um):
    return round(x_um * 1000 / SITE) * SITE


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def place(self, name, cell, x, row):
        self.components.append((name, cell, x, row))

    def connect(self, net, name, pin):
        self.nets.setdefault(net, []).append((name, pin))


def function_logic(layout):
    cells = []
    for index in range(60):
        cell = FUNCTION_MIX[index % len(FUNCTION_MIX)]
        if index == 33:
            cell = "TIELOx1"
        name = f"u_logic_{index}"
        layout.place(name, cell, snap(1.0 + (index % 10) * 4.1), 2 + (index // 10) * 13)
        cells.append((name, cell))

    # Every input takes an earlier cell's output, and every flop the buffered clock.
    layout.place("u_clock_buffer", "BUFx2", snap(20.0), 0)
    layout.connect("clk", "PIN", "clk")
    layout.connect("clk", "u_clock_buffer", "A")
    for index, (name, cell) in enumerate(cells):
        inputs, output, _ = CELLS[cell]
        layout.connect(f"n_{index}", name, output)
        for position, pin in enumerate(inputs):
            if pin == "CLK":
                layout.connect("clk_buffered", name, pin)
                continue
            source = (index - 1 - position) % len(cells)
            layout.connect(f"n_{source}", name, pin)
    layout.connect("clk_buffered", "u_clock_buffer", "Y")

    for row in range(0, ROWS, 6):
        layout.place(f"TAP_{row}", "TAPCELL", 0, row)
    for row in range(1, ROWS, 12):
        layout.place(f"FILLER_{row}", "FILLER", snap(38.5), row)
        layout.place(f"DECAP_{row}", "DECAPx2", snap(38.7), row)


def spare_groups(layout, groups):
    record = []
    for group in groups:
        x = snap(GROUP_X_UM[group])
        counts = {}
        for kind, cell in GROUP:
            number = counts.get(kind, 0)
            counts[kind] = number + 1
            name = f"spare_{group}_{kind}_{number}"
            row = GROUP_ROW + (1 if kind in ("tielo", "tiehi") else 0)
            layout.place(name, cell, x, row)
            record.append((name, master(cell), group, x, row))
            x += CELLS[cell][2] + SITE
            if kind == "tielo":
                layout.connect(f"spare_{group}_low", name, "L")
            elif kind == "tiehi":
                layout.connect(f"spare_{group}_high", name, "H")
            elif kind == "nand2":
                layout.connect(f"spare_{group}_high", name, "A")
                layout.connect(f"spare_{group}_high", name, "B")
                layout.connect(f"{name}_y", name, "Y")
            else:
                for pin in CELLS[cell][0]:
                    layout.connect(f"spare_{group}_low", name, pin)
    return record


def write_def(layout, design, comment):
    lines = [f"# {line}" for line in comment] + [f"# Written by {GENERATOR}.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES * SITE} {ROWS * ROW_HEIGHT} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orient(row)} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(layout.components)} ;")
    for name, cell, x, row in layout.components:
        lines.append(f"- {name} {master(cell)} + PLACED ( {x} {row * ROW_HEIGHT} ) {orient(row)} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "- clk + NET clk + DIRECTION INPUT + USE CLOCK ;", "END PINS"]
    lines.append(f"NETS {len(layout.nets)} ;")
    for net, pins in layout.nets.items():
        lines.append(f"- {net} " + " ".join(f"( {name} {pin} )" for name, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    (HERE / f"{design}.def").write_text("\n".join(lines) + "\n")


def case(design, comment, groups=("g00", "g01", "g02"), change=None):
    layout = Layout()
    function_logic(layout)
    record = spare_groups(layout, groups)
    if change:
        change(layout)
    write_def(layout, design, comment)
    return record


def float_input(layout):
    layout.nets["spare_g01_high"].remove(("spare_g01_nand2_0", "B"))


def join_input(layout):
    layout.nets["spare_g01_low"].remove(("spare_g01_inv_1", "A"))
    layout.connect("n_12", "spare_g01_inv_1", "A")


def main():
    record = case("spare_good", ["Small core with its own logic and three spare groups that keep every",
                                 "spare convention, which the spare check must pass"])
    case("spare_floating", ["The good case with input B of spare_g01_nand2_0 on no net"], change=float_input)
    case("spare_joined", ["The good case with input A of spare_g01_inv_1 on the logic's net n_12"],
         change=join_input)
    case("spare_removed", ["The good case without group g02, so the east of the core is out of reach",
                           "and the record's rows of g02 are missing"], groups=("g00", "g01"))
    case("spare_none", ["The good case without spares"], groups=())

    rows = [f"# Written by {GENERATOR}: the spares of spare_good.def as placed.",
            "instance\tmaster\tgroup\tx_um\ty_um\torient"]
    for name, cell_master, group, x, row in record:
        rows.append(f"{name}\t{cell_master}\t{group}\t{x / 1000:.3f}\t{row * ROW_HEIGHT / 1000:.3f}\t{orient(row)}")
    (HERE / "spare_record.tsv").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
