#!/usr/bin/env python3
# ==============================================================================
# handoff_gds.py    Top cell, size and empty cells of the hand-off GDS
# ==============================================================================
"""Reads the GDS in KLayout and compares it with the abstract. Needs a Python with the klayout module.

Usage: handoff_gds.py TNR.gds TNR.lef
"""

import re
import sys

import klayout.db as db

TOP = "tnr"
SRAMS = re.compile(r"fakeram7_\w+$")


def lef_size(path):
    with open(path) as lef:
        text = lef.read()
    found = re.search(rf"^MACRO\s+{TOP}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def main(gds, lef):
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(f"{'ok' if ok else 'FAIL':<4} gds {text}")
        failures += not ok

    layout = db.Layout()
    layout.read(gds)
    tops = sorted(cell.name for cell in layout.top_cells())
    verdict(tops == [TOP], f"top cells: {', '.join(tops) or 'none'}")

    size = lef_size(lef)
    verdict(size is not None, f"SIZE of macro {TOP} in the LEF")
    top = layout.cell(TOP)
    if top is not None and size is not None:
        # Compared in database units, so that the LEF's three decimals need no tolerance.
        box = top.bbox()
        expected = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
        verdict(box == expected, f"bounding box {top.dbbox()} um, LEF SIZE {size[0]} by {size[1]} um")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    others = [name for name in empty if not SRAMS.match(name)]
    verdict(not others, f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

    print(f"gds check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
