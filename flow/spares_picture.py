"""Picture of a routed level with its spare groups marked, drawn from the DEF by KLayout.

Environment: PICTURE_DEF, PICTURE_LEFS (cell and macro LEFs), PICTURE_OUTPUT (PNG),
PICTURE_WIDTH (pixels, default 1600).
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("spares_picture: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            continue
        components.append((words[1], words[2], int(placed.group(1)) / units,
                           int(placed.group(2)) / units, placed.group(3)))
    return die, components


def main():
    sizes = read_sizes(os.environ["PICTURE_LEFS"].split())
    die, components = read_def(os.environ["PICTURE_DEF"])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["die", "macro", "cell", "spare", "group"], start=1)}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))
    groups = {}
    spares = 0
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit("spares_picture: no size for " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        if name.startswith("spare_"):
            spares += 1
            top.shapes(layers["spare"]).insert(shape)
            group = name.split("_")[1]
            groups[group] = groups.get(group, shape) + shape
        elif width * height > 50:
            top.shapes(layers["macro"]).insert(shape)
        else:
            top.shapes(layers["cell"]).insert(shape)
    if not groups:
        sys.exit("spares_picture: no spare cells in " + os.environ["PICTURE_DEF"])

    # Each group is marked by a ring a fortieth of the die's smaller side around it, and named.
    ring = min(die[2] - die[0], die[3] - die[1]) / 40
    for group, extent in groups.items():
        outer = extent.enlarged(ring, ring)
        region = db.Region(outer.to_itype(layout.dbu)) - db.Region(
            outer.enlarged(-ring / 4, -ring / 4).to_itype(layout.dbu))
        top.shapes(layers["group"]).insert(region)
        top.shapes(layers["group"]).insert(db.DText(group, db.DTrans(outer.right + ring / 4, outer.bottom)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(ring * 2))
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": 0x000000, "macro": 0x9aa5b1, "cell": 0xc9d6e3, "spare": 0xd62728, "group": 0xd62728}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in ("die",) else 0
        properties.width = 2 if name in ("die", "group") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    # The frame leaves room for the names of the groups at the east edge.
    frame = box(*die).enlarged(4 * ring, 1.5 * ring)
    view.zoom_box(frame)
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    height = int(width * frame.height() / frame.width()) + 1
    view.save_image(os.environ["PICTURE_OUTPUT"], width, height)
    print(f"spares_picture: {spares} spare cells in {len(groups)} groups marked")


if __name__ == "__main__":
    main()
