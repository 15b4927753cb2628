"""Cell counts of a database: openroad -python scripts/count_cells.py DB STAGE"""

import re
import sys

import odb

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def main():
    path, stage = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    counts = {"cells": 0, "buffers": 0, "flops": 0, "scan flops": 0, "clock gates": 0, "macros": 0}
    area = {"cells": 0.0, "buffers": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            counts["macros"] += 1
            area["macros"] += size
            continue
        if PHYSICAL.match(name):
            continue
        counts["cells"] += 1
        area["cells"] += size
        if BUFFER.match(name):
            counts["buffers"] += 1
            area["buffers"] += size
        if name.startswith("sg13g2_sdf"):
            counts["scan flops"] += 1
        elif name.startswith("sg13g2_df"):
            counts["flops"] += 1
        elif name.startswith("sg13g2_slgcp"):
            counts["clock gates"] += 1

    without = counts["cells"] - counts["buffers"]
    print(f"{block.getName()} after {stage}")
    print(f"  cells            {counts['cells']:8d}  {area['cells']:12.0f} um2")
    print(f"  without buffers  {without:8d}  {area['cells'] - area['buffers']:12.0f} um2")
    print(f"  buffers          {counts['buffers']:8d}  {area['buffers']:12.0f} um2")
    print(f"  flops            {counts['flops']:8d}")
    print(f"  scan flops       {counts['scan flops']:8d}")
    print(f"  clock gates      {counts['clock gates']:8d}")
    print(f"  macros           {counts['macros']:8d}  {area['macros']:12.0f} um2")


main()
