#!/usr/bin/env python3
"""Writes the base layer check's cases (base_*.gds), each with this script's name as its library."""

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
GENERATOR = "base_layers_cases.py"

DBU = 0.00025
SITE = 216
HEIGHT = 1080
TOP = "base_case"

# layer numbers of the kit
WELL, FIN, SUBSTRATE, GATE, GATE_CUT, ACTIVE = (1, 0), (2, 0), (3, 251), (7, 0), (10, 0), (11, 0)
N_SELECT, P_SELECT, LIG, LISD, V0, SDT = (12, 0), (13, 0), (16, 0), (17, 0), (18, 0), (88, 0)
WELL_PIN, SLVT, LVT, BOUNDARY, DIE = (1, 251), (97, 0), (98, 0), (100, 0), (235, 0)
M1, M1_PIN, M2, V1 = (19, 0), (19, 251), (20, 0), (21, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Box(left, bottom, right, top))


def text(cell, layer, string, x, y):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Text(string, db.Trans(x, y)))


def standard_cell(layout, name, sites, vt, pins, base=True):
    """A cell of the given width in sites, drawn on every base layer, with M1 rails and pins."""
    cell = layout.create_cell(name)
    width = sites * SITE

    # wells, selects, implant
    if base:
        box(cell, WELL, 0, HEIGHT // 2, width, HEIGHT)
        box(cell, N_SELECT, 0, 0, width, HEIGHT // 2)
        box(cell, P_SELECT, 0, HEIGHT // 2, width, HEIGHT)
        box(cell, vt, 0, 0, width, HEIGHT)
        text(cell, WELL_PIN, "VDD", width // 2, HEIGHT)
        text(cell, SUBSTRATE, "VSS", width // 2, 0)
    box(cell, BOUNDARY, 0, 0, width, HEIGHT)

    # fins, active, gates and cuts
    if base:
        for row in range(10):
            box(cell, FIN, 0, 108 * row + 40, width, 108 * row + 68)
        box(cell, ACTIVE, 54, 120, width - 54, 440)
        box(cell, ACTIVE, 54, 640, width - 54, 960)
        for site in range(sites):
            centre = site * SITE + SITE // 2
            box(cell, GATE, centre - 40, 0, centre + 40, HEIGHT)
            box(cell, LIG, centre - 40, 500, centre + 40, 580)
            box(cell, LISD, centre - SITE // 2 - 36, 140, centre - SITE // 2 + 36, 420)
            box(cell, SDT, centre - SITE // 2 - 36, 140, centre - SITE // 2 + 36, 200)
            box(cell, V0, centre - 36, 504, centre + 36, 576)
        box(cell, GATE_CUT, 0, -40, width, 40)
        box(cell, GATE_CUT, 0, HEIGHT - 40, width, HEIGHT + 40)

    # rails and pins
    box(cell, M1, 0, -36, width, 36)
    box(cell, M1, 0, HEIGHT - 36, width, HEIGHT + 36)
    for index, pin in enumerate(pins):
        centre = index * SITE + SITE // 2
        box(cell, M1, centre - 36, 216, centre + 36, 864)
        box(cell, M1_PIN, centre - 36, 216, centre + 36, 864)
        text(cell, M1_PIN, pin, centre, 540)
    return cell


def via12(layout):
    cell = layout.create_cell("VIA_VIA12")
    box(cell, M1, -36, -36, 36, 36)
    box(cell, V1, -36, -36, 36, 36)
    box(cell, M2, -64, -36, 64, 36)
    return cell


def layout(variant):
    """The released layout or a change of it: metal (M1, M2 and V1 only), moved (the third cell
    one site east), vt (that cell's SLVT twin) or bare (no base layer, as in a GDS streamed
    without the kit's cell layouts)."""
    result = db.Layout()
    result.dbu = DBU
    top = result.create_cell(TOP)
    base = variant != "bare"
    cells = {
        "inv_L": standard_cell(result, "INVx1_ASAP7_75t_L", 3, LVT, ["A", "Y"], base),
        "nand_L": standard_cell(result, "NAND2x1_ASAP7_75t_L", 5, LVT, ["A", "B", "Y"], base),
    }
    if variant == "vt":
        cells["inv_SL"] = standard_cell(result, "INVx1_ASAP7_75t_SL", 3, SLVT, ["A", "Y"], base)
    via = via12(result)

    # two rows, the second flipped about its bottom edge (MX)
    moved = SITE if variant == "moved" else 0
    last = "inv_SL" if variant == "vt" else "inv_L"
    placements = [
        ("inv_L", db.Trans(0, 0)),
        ("nand_L", db.Trans(3 * SITE, 0)),
        (last, db.Trans(8 * SITE + moved, 0)),
        ("nand_L", db.Trans(db.Trans.M0, 0, 2 * HEIGHT)),
        ("inv_L", db.Trans(db.Trans.M0, 5 * SITE, 2 * HEIGHT)),
    ]
    for name, trans in placements:
        top.insert(db.CellInstArray(cells[name].cell_index(), trans))

    # routing: Y of the first inverter to A of the NAND gate and on to the second row
    box(top, M2, 200, 450, 700, 522)
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(324, 486)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(756, 486)))
    if variant == "metal":
        box(top, M2, 1800, 630, 2500, 702)
        box(top, M1, 2412, 666, 2484, 1600)
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(1836, 666)))
    else:
        box(top, M1, 1180, 380, 1252, 1600)

    box(top, DIE, 0, -36, 11 * SITE, 2 * HEIGHT + 36)
    return result


def main():
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = GENERATOR
    for variant in ("released", "metal", "moved", "vt", "bare"):
        layout(variant).write(str(HERE / f"base_{variant}.gds"), options)


if __name__ == "__main__":
    main()
