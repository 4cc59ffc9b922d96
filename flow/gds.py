#!/usr/bin/env python3
# ==============================================================================
# gds.py    Final layout streamed with the kit's cell layouts
# ==============================================================================
"""Usage: gds.py FINAL.def OUT.gds"""

import os
import sys

import klayout.db as db


def main(def_path, gds_path):
    technology = db.Technology()
    technology.load(os.environ["KIT_LAYERS"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The kit's .lyt names its LEF relative to the DEF's folder, so every LEF is given with its full path.
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    lefdef.macro_layout_files = os.environ["KIT_GDS"].split()

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cells placed in the top must come from the kit's GDS. The SRAMs have no layout in the kit, so they stand as
    # black boxes with their LEF pins and are listed.
    kit_cells = set()
    for path in lefdef.macro_layout_files:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())

    # The reader makes a cell of each via that the DEF defines.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    used = {name for name in used if not name.startswith("VIA_")}
    missing = sorted(name for name in used if name not in kit_cells)
    black_boxes = [name for name in missing if name.startswith("fakeram7_")]
    faults = [name for name in missing if name not in black_boxes]

    print(f"gds: top {top.name}, {len(used)} cells used, black boxes: {' '.join(black_boxes) or 'none'}")
    if faults:
        print(f"gds: no layout for {' '.join(faults)}")
        return 1

    # No time stamps, so that the same database streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)
    print(f"gds: wrote {gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
