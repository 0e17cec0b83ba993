"""Writes a level's GDS again without the date stamps, and checks the blocks it includes."""

import os
import struct
import sys

import klayout.db as db


def library_dates(path):
    """The two dates of the BGNLIB record, or None where the record holds zeros."""
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                return None
            length, record = struct.unpack(">HH", head)
            body = stream.read(length - 4)
            if record == 0x0102:
                dates = struct.unpack(">12h", body[:24])
                return None if not any(dates) else dates


def main():
    source = os.environ["HANDOFF_SOURCE"]
    output = os.environ["HANDOFF_OUTPUT"]
    top_name = os.environ["HANDOFF_TOP"]

    dates = library_dates(source)
    if dates:
        print("gds: {} carries the date {:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(source, *dates[:6]))

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: {source} has no cell {top_name}")

    # A block placed in this level must be the block's own hand-off layout.
    faults = []
    for block in os.environ.get("HANDOFF_BLOCKS", "").split():
        name, path = block.split("=", 1)
        inner = layout.cell(name)
        own = db.Layout()
        own.read(path)
        reference = own.cell(name)
        if inner is None or reference is None:
            faults.append(f"{name} is missing from {source} or {path}")
            continue
        if inner.bbox() != reference.bbox():
            faults.append(f"{name} spans {inner.bbox()} here and {reference.bbox()} in {path}")
        for layer in own.layer_indexes():
            info = own.get_info(layer)
            here = layout.find_layer(info)
            count = reference.shapes(layer).size()
            found = inner.shapes(here).size() if here is not None else 0
            if found != count:
                faults.append(f"{name} has {found} shapes on {info} here and {count} in {path}")
        if inner.child_instances() != reference.child_instances():
            faults.append(f"{name} places {inner.child_instances()} cells here and {reference.child_instances()} in {path}")
    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        sys.exit(1)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(output, save)
    if library_dates(output):
        sys.exit(f"gds: {output} still carries a date")
    print(f"gds: {layout.cells()} cells written to {output} without dates")


if __name__ == "__main__":
    main()
