"""Channels between the four slices at the top against the specification's 25 um.

openroad -python scripts/check_channels.py DB
"""

import argparse
import sys
from pathlib import Path

import odb

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=25.0, help="widest channel in um")
    parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "DX"), help="move a slice east by DX um first, to see the check fail")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"FAIL channels: no database at {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL channels: no design in {args.database}")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"database  {args.database} ({block.getName()})")

    failed = False
    boxes = {}
    for name in SLICES:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "mps_slice" or not inst.isPlaced():
            print(f"FAIL channels: {name} is not a placed instance of mps_slice")
            failed = True
            continue
        if args.move and args.move[0] == name:
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + round(float(args.move[1]) * dbu), y)
            print(f"note: {name} moved east by {args.move[1]} um")
        boxes[name] = inst.getBBox()
    if failed:
        sys.exit(1)

    for name in SLICES:
        box = boxes[name]
        print(f"{name}  ({box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f}) to ({box.xMax() / dbu:.2f} {box.yMax() / dbu:.2f})")

    # West to east, side by side
    order = sorted(SLICES, key=lambda name: boxes[name].xMin())
    if order != SLICES:
        print(f"FAIL channels: west to east the slices are {', '.join(order)}")
        sys.exit(1)
    for west, east in zip(SLICES, SLICES[1:]):
        left, right = boxes[west], boxes[east]
        width = (right.xMin() - left.xMax()) / dbu
        beside = left.yMin() < right.yMax() and right.yMin() < left.yMax()
        passed = beside and 0 <= width <= args.limit
        text = f"{width:.2f} um" if beside else "the slices do not stand side by side"
        print(f"{'PASS' if passed else 'FAIL'} channel {west}/{east}: {text}, limit {args.limit:.0f} um")
        failed |= not passed
    sys.exit(1 if failed else 0)


main()
