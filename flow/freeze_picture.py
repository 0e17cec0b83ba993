"""Picture of the metal-only change: the changed top around the touched nets, with the used spares
named and the touched nets' wires drawn, from the DEF by KLayout.

Environment: PICTURE_DEF, PICTURE_LEFS (cell and macro LEFs), PICTURE_RECORD (the change's
record), PICTURE_OUTPUT (PNG), PICTURE_WIDTH (pixels, default 2000).
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from spares_picture import SKIPPED, read_def, read_sizes


def read_record(path):
    spares = {}
    nets = set()
    with open(path) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                spares[fields[1]] = fields[2].split()[0]
            elif fields[0] == "net":
                nets.add(fields[1])
    if not spares or not nets:
        sys.exit("freeze_picture: no spares or nets in " + path)
    return spares, nets


def read_wires(path, names, units):
    """Segments (x0, y0, x1, y1) in um of the named nets' wires."""
    segments = []
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        for statement in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            last = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None and (x, y) != last:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
    return segments


def main():
    sizes = read_sizes(os.environ["PICTURE_LEFS"].split())
    die, components = read_def(os.environ["PICTURE_DEF"])
    spares, nets = read_record(os.environ["PICTURE_RECORD"])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(os.environ["PICTURE_DEF"]).read()).group(1))
    segments = read_wires(os.environ["PICTURE_DEF"], {name.replace("\\", "") for name in nets}, units)
    if not segments:
        sys.exit("freeze_picture: no wires of the touched nets")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in
              enumerate(["die", "macro", "cell", "spare", "used", "wire"], start=1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    # the frame: every used spare and touched wire, with a margin
    frame = db.DBox()
    for x0, y0, x1, y1 in segments:
        frame += db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    margin = max(frame.width(), frame.height()) / 20
    label = margin / 3
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.DBox(x, y, x + width, y + height)
        if name in spares:
            frame += shape
            top.shapes(layers["used"]).insert(shape.enlarged(label / 4, label / 4))
            top.shapes(layers["used"]).insert(db.DText(spares[name], db.DTrans(shape.right + label / 3, shape.bottom)))
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(shape)
        elif width * height > 50:
            top.shapes(layers["macro"]).insert(shape)
        else:
            top.shapes(layers["cell"]).insert(shape)
    for x0, y0, x1, y1 in segments:
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.25))
    frame = frame.enlarged(margin, margin) & db.DBox(*die).enlarged(margin, margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(label))
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = {"die": 0x000000, "macro": 0x9aa5b1, "cell": 0xdde5ee, "spare": 0xd62728, "used": 0x2ca02c,
               "wire": 0x1f4fb4}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 2 if name in ("die", "used") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(frame)
    width = int(os.environ.get("PICTURE_WIDTH", "2000"))
    height = int(width * frame.height() / frame.width()) + 1
    view.save_image(os.environ["PICTURE_OUTPUT"], width, height)
    print(f"freeze_picture: {len(spares)} used spares and {len(segments)} wire segments of {len(nets)} nets drawn")


if __name__ == "__main__":
    main()
