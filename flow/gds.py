"""Streams a routed DEF to GDS: the DEF's wiring with the kit's cell layouts merged in."""

import fnmatch
import os
import sys

import klayout.db as db


def main():
    top_name = os.environ["GDS_TOP"]
    black_boxes = os.environ.get("GDS_BLACK_BOXES", "").split()

    # The LEF files are named in full here: the technology file names them relative to the
    # DEF's folder, and a missing LEF only warns and drops the vias.
    tech = db.Technology()
    tech.load(os.environ["GDS_TECH"])
    options = tech.load_layout_options
    options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.environ["GDS_DEF"], options)
    top = layout.cell(top_name)

    # Each cell that the DEF places is emptied and then drawn from the kit's GDS. Vias that the
    # reader builds from the LEF keep their shapes.
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    for index in list(layout.each_cell_top_down()):
        cell = layout.cell(index)
        if cell.name in masters and not cell.name.startswith("VIA"):
            cell.clear()
    for path in os.environ["GDS_FILES"].split():
        layout.read(path)

    # A black box stays empty, as sign-off takes it by its LEF pins.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    faults = []
    for cell in result.each_cell():
        if cell.name == top_name:
            continue
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, box) for box in black_boxes):
            faults.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        sys.exit(1)

    # No time stamp, so that an unchanged layout streams to the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(os.environ["GDS_OUTPUT"], save)
    print(f"gds: {result.cells()} cells written to {os.environ['GDS_OUTPUT']}")


if __name__ == "__main__":
    main()
