#!/usr/bin/env python3
"""Base layers of a changed GDS against the released one, layer by layer.

Each layer is flattened from the top cell of both files and the two are XORed, so the layers
are compared as drawn, whatever the hierarchy. A cell that moved, a master that changed and a
swap to another Vt all leave XOR area. The regions are deep (hierarchical), which keeps the
top's 1.8 million cells to some 5 s a layer.

A base layer is any datatype of the layer numbers in BASE_LAYERS, the kit's layers below M1.
Polygons are compared as merged areas, so a shape split in two or drawn twice is still the
same. Texts (the cells' VDD and VSS labels on well and substrate) are compared by string and
origin. Any difference on a base layer fails, and so does a layer of REQUIRED that is empty in
both files, since two empty layers prove nothing. The other layers (metals, vias, pins, labels,
boundary and die area) are compared the same way, their texts by origin alone, and are only
reported, to show where the change lies.

The report has a line a layer with the polygon count and drawn area (overlaps counted again) of
each file, the XOR area and the text counts, then a line for each failure and the verdict.
"""

import argparse
import resource
import sys
import time

import klayout.db as db

BASE_LAYERS = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
    12: "N select", 13: "P select", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT",
    98: "LVT", 99: "SRAMDRC", 110: "SRAMVT",
}

# Every standard cell draws these. Dummy gate, the Vt implants and the SRAM layers may be
# absent from a whole level.
REQUIRED = [(number, 0) for number in (1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 88)]
OPTIONAL = [(number, 0) for number in (8, 97, 98, 99, 110)]

OTHER_LAYERS = {
    19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
    21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9",
    29: "V0 label", 100: "boundary", 101: "text", 235: "die area",
}
PURPOSES = {0: "", 2: " label", 3: " net", 4: " blockage", 5: " outline", 251: " pin"}


class CheckError(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


def layer_name(number, datatype):
    name = BASE_LAYERS.get(number) or OTHER_LAYERS.get(number)
    if name is None:
        return "unknown"
    return name + PURPOSES.get(datatype, f" {datatype}")


def read(path, role):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError("read", f"{role} {path} cannot be read: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CheckError("read", f"{role} {path} holds no cell")
    return layout


def top_cell(layout, name, role):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError("top", f"{role} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        names = " ".join(sorted(cell.name for cell in tops))
        raise CheckError("top", f"{role} has {len(tops)} top cells ({names}), give TOP")
    return tops[0]


def contents(layout):
    """Whether each layer holds polygons in any cell, and the strings of its texts."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons, strings = False, set()
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = 0
            for shape in shapes.each(db.Shapes.STexts):
                strings.add(shape.text_string)
                texts += 1
            polygons = polygons or shapes.size() > texts
        found[(info.layer, info.datatype)] = (polygons, strings)
    return found


def drawn_area(region):
    """Sum of the polygons' areas, overlaps counted again: the merged area takes seconds a layer."""
    region.merged_semantics = False
    area = region.area()
    region.merged_semantics = True
    return area


def compare(sides, number, datatype, store, polygons, strings):
    """Polygon and text counts, areas and XOR of one layer, flattened from the two tops.

    A layer costs seconds at the top even where both files leave it empty, so regions are built
    only for the kinds of shape that one of the files holds on it.
    """
    iterators = [layout.begin_shapes(top, layout.layer(number, datatype)) for layout, top in sides]
    dbu2 = sides[0][0].dbu ** 2
    row = {"layer": f"{number}/{datatype}", "name": layer_name(number, datatype),
           "polygons": [0, 0], "area": [0.0, 0.0], "xor": 0.0, "xor_polygons": 0,
           "texts": [0, 0], "texts_differing": 0}

    if polygons:
        regions = [db.Region(iterator, store) for iterator in iterators]
        row["polygons"] = [region.count() for region in regions]
        row["area"] = [drawn_area(region) * dbu2 for region in regions]
        xor = regions[0] ^ regions[1]
        row["xor"] = xor.area() * dbu2
        row["xor_polygons"] = xor.count()

    # Texts become 2 x 2 dbu marks, one region for each string on a base layer. Marks made
    # straight from the iterator (Region with a text pattern) XOR to nothing across two
    # layouts, so they are made from Texts.
    if strings:
        texts = [db.Texts(iterator, store) for iterator in iterators]
        row["texts"] = [collection.count() for collection in texts]
        if number in BASE_LAYERS:
            for string in sorted(strings):
                marks = [collection.with_text(string, False).polygons(1) for collection in texts]
                row["texts_differing"] += (marks[0] ^ marks[1]).count()
        else:
            row["texts_differing"] = (texts[0].polygons(1) ^ texts[1].polygons(1)).count()

    row["differs"] = row["xor_polygons"] > 0 or row["texts_differing"] > 0
    row["empty"] = sum(row["polygons"]) == 0 and sum(row["texts"]) == 0
    return row


def run(options):
    """Report lines and failures of one comparison."""
    released = read(options.released, "released")
    changed = read(options.changed, "changed")
    released_top = top_cell(released, options.top, "released")
    changed_top = top_cell(changed, options.top, "changed")
    if released_top.name != changed_top.name:
        raise CheckError("top", f"top cells differ: released {released_top.name}, "
                                f"changed {changed_top.name}")
    if abs(released.dbu - changed.dbu) > 1e-12:
        raise CheckError("dbu", f"database units differ: released {released.dbu}, "
                                f"changed {changed.dbu} um")

    store = db.DeepShapeStore()
    store.threads = options.threads

    found = [contents(released), contents(changed)]
    present = set(found[0]) | set(found[1])
    base = sorted(set(REQUIRED) | set(OPTIONAL) | {layer for layer in present if layer[0] in BASE_LAYERS})
    other = sorted(layer for layer in present if layer[0] not in BASE_LAYERS)

    lines = [f"released {options.released}", f"changed  {options.changed}",
             f"top      {released_top.name}", ""]
    header = (f"{'layer':9} {'name':16} {'kind':5} {'polygons':>10} {'':>10} {'drawn um2':>12} {'':>12} "
              f"{'xor um2':>10} {'texts':>8} {'':>8} result")
    lines += [header, f"{'':33} {'released':>10} {'changed':>10} {'released':>12} {'changed':>12} {'':10} "
              f"{'released':>8} {'changed':>8}"]
    failures = []
    others_changed = []
    unused = 0
    for kind, layers in (("base", base), ("other", other)):
        for number, datatype in layers:
            layer = (number, datatype)
            polygons = any(side.get(layer, (False, set()))[0] for side in found)
            strings = set().union(*(side.get(layer, (False, set()))[1] for side in found))
            row = compare([(released, released_top), (changed, changed_top)], number, datatype, store,
                          polygons, strings)
            if row["differs"]:
                result = "differs"
            elif row["empty"]:
                result = "empty" if (number, datatype) in REQUIRED else "unused"
            else:
                result = "same"
            unused += kind == "base" and result == "unused"
            lines.append(f"{row['layer']:9} {row['name']:16} {kind:5} "
                         f"{row['polygons'][0]:>10} {row['polygons'][1]:>10} {row['area'][0]:>12.4f} "
                         f"{row['area'][1]:>12.4f} {row['xor']:>10.4g} "
                         f"{row['texts'][0]:>8} {row['texts'][1]:>8} {result}")
            if kind == "base" and result == "differs":
                failures.append(("differs", f"{row['layer']} {row['name']}: XOR {row['xor']:.4g} um2 in "
                                 f"{row['xor_polygons']} polygons, {row['texts_differing']} text marks"))
            elif kind == "base" and result == "empty":
                failures.append(("empty", f"{row['layer']} {row['name']}: no shape in either file"))
            elif result == "differs":
                others_changed.append(f"{row['layer']} {row['name']}")

    lines.append("")
    lines.append(f"other layers changed: {', '.join(others_changed) or 'none'}")
    return lines, failures, (len(base), unused)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # A failure to read or compare still writes a report, so that no earlier one stands.
    start = time.time()
    heading = [f"released {options.released}", f"changed  {options.changed}", ""]
    try:
        lines, failures, count = run(options)
    except CheckError as error:
        lines, failures, count = heading, [(error.kind, str(error))], (0, 0)
    except Exception as error:
        lines, failures, count = heading, [("error", f"comparison stopped: {error}")], (0, 0)

    lines += [f"fail: {kind} {message}" for kind, message in failures]
    if failures:
        kinds = sorted({kind for kind, _ in failures})
        lines.append(f"verdict: FAIL ({', '.join(kinds)})")
    else:
        lines.append(f"verdict: PASS, {count[0]} base layers equal, {count[1]} of them unused")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in lines:
        if line.startswith(("fail:", "verdict:", "other layers changed:")):
            print(f"base-layers: {line}")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"base-layers: {time.time() - start:.0f} s, peak memory {memory:.0f} MB")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
