"""Slice utilization (standard cells and macros over the core) against the specification's 56%.

openroad -python scripts/check_utilization.py DB
openroad -python scripts/check_utilization.py --lef TECH.lef --lef CELLS.lef ... DESIGN.def
"""

import argparse
import re
import sys
from pathlib import Path

import odb

PHYSICAL = re.compile(r"sg13g2_(fill|decap)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="an .odb, or a .def with its --lef files")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--target", type=float, default=56.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percentage points either side")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"FAIL utilization: no database at {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if args.database.endswith(".def"):
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.database)
    else:
        odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL utilization: no design in {args.database}")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    core_area = core_width * core_height

    # Areas; fill and decap cells take no logic
    cells = macros = 0.0
    count = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not PHYSICAL.match(master.getName()):
            cells += area
            count += 1
        if not inst.isPlaced():
            unplaced += 1
    if core_area <= 0 or macros <= 0 or count == 0:
        print(f"FAIL utilization: {args.database} has a core of {core_area:.0f} um2, "
              f"{count} cells and {macros:.0f} um2 of macros")
        sys.exit(1)

    utilization = 100 * (cells + macros) / core_area
    needed = (cells + macros) / (args.target / 100)
    print(f"database      {args.database} ({block.getName()})")
    print(f"cells         {count} standard cells, {cells:.0f} um2 (no fill or decap)")
    print(f"macros        {macros:.0f} um2")
    print(f"core          {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"utilization   {utilization:.1f}%, target {args.target:.0f}% within {args.tolerance} points")
    print(f"at {args.target:.0f}%        {needed:.0f} um2 of core, {needed / core_width:.2f} um high "
          f"at the present width of {core_width:.2f} um ({needed - core_area:+.0f} um2)")
    if unplaced:
        print(f"note: {unplaced} instances are not placed")

    # The target sizes the outline for die cost, so a core that is too large
    # fails as well as one that is too full.
    passed = abs(utilization - args.target) <= args.tolerance
    print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.1f}% against {args.target:.0f}%")
    sys.exit(0 if passed else 1)


main()
