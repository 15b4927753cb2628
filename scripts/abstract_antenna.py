"""Antenna figures for the pins of a partition's abstract.

openroad -python scripts/abstract_antenna.py DB LEF

write_abstract_lef gives a hardened block's pins no antenna figures, so the
level above sees no gate behind an input and routes it as if nothing could be
damaged. Each input pin gets the gate area that its net reaches inside the
block, and each output pin the diffusion area of its drivers, from the cells'
own LEF figures. The LEF is rewritten in place.
"""

import re
import sys
from pathlib import Path

import odb


def pin_areas(block):
    gates = {}
    diffs = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            if iterm.isOutputSignal():
                diff += sum(area for area, _ in mterm.getDiffArea())
        name = bterm.getName()
        if bterm.getIoType() == "INPUT" and gate > 0:
            gates[name] = gate
        if bterm.getIoType() == "OUTPUT" and diff > 0:
            diffs[name] = diff
    return gates, diffs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    database, lef = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    gates, diffs = pin_areas(block)

    text = Path(lef).read_text()
    if "ANTENNAGATEAREA" in text or "ANTENNADIFFAREA" in text:
        sys.exit(f"{lef} already has antenna figures")
    out = []
    pin = None
    done = 0
    for line in text.splitlines():
        out.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif pin and re.match(r"\s*USE\s+(SIGNAL|CLOCK)\s*;", line):
            if pin in gates:
                out.append(f"    ANTENNAGATEAREA {gates[pin]:.4f} ;")
                done += 1
            elif pin in diffs:
                out.append(f"    ANTENNADIFFAREA {diffs[pin]:.4f} ;")
                done += 1
            pin = None
    wanted = len(gates) + len(diffs)
    if done != wanted:
        sys.exit(f"antenna figures for {done} pins of {wanted}: the LEF's pins do not match the database")
    Path(lef).write_text("\n".join(out) + "\n")
    print(f"{lef}: gate area on {len(gates)} inputs, diffusion area on {len(diffs)} outputs")


main()
