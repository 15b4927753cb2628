"""Antenna figures for the pins of a partition's abstract.

openroad -python scripts/abstract_antenna.py DB LEF

write_abstract_lef gives a hardened block's pins no antenna figures, so the
level above sees no gate behind an input and routes it as if nothing could be
damaged. Each input pin gets the gate area that its net reaches inside the
block, from the cells' own LEF figures. The LEF is rewritten in place.

Output pins get no diffusion area. A driver inside the block often joins its
pin only through a metal above the pin's layer, and the checker of the level
above would credit that diffusion to the pin's layer and let a long wire on
the layers below go without a diode.
"""

import re
import sys
from pathlib import Path

import odb


def gate_areas(block):
    gates = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        if bterm.getIoType() == "INPUT" and gate > 0:
            gates[bterm.getName()] = gate
    return gates


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    database, lef = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    gates = gate_areas(block)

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
            pin = None
    wanted = len(gates)
    if done != wanted:
        sys.exit(f"antenna figures for {done} pins of {wanted}: the LEF's pins do not match the database")
    Path(lef).write_text("\n".join(out) + "\n")
    print(f"{lef}: gate area on {len(gates)} inputs")


main()
