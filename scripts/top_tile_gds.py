#!/usr/bin/env python3
"""Copies a hardened block's GDS with its own cells renamed after the block, kit cells and the top cell aside.

The top's GDS merge joins cells of the same name, so the block's generated via cells would take on the
top's vias of that name and the block would no longer be drawn as in its own GDS.
"""

import re
import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    renamed = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or re.search(r"_ASAP7_75t_[A-Z]+$", cell.name):
            continue
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1
    layout.write(target)
    print(f"top tile gds: {renamed} cells of {top.name} renamed, kit cells kept, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
