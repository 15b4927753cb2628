"""Placed slice against the floorplan, layer and scan targets.

openroad -python scripts/check_floorplan.py --config flow/mps_slice/config.mk DB
A miss listed in signoff/pending (key floorplan/mps_slice/ITEM) is reported as open.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

# Macro, its orientation and the edges it stands against
MACROS = {
    "u_bank0": ("R0", "pins facing south", {"north", "centre"}),
    "u_bank1": ("MX", "pins facing north", {"centre"}),
    "u_profile": ("MX", "pins facing north", {"south", "east"}),
}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
ROW = 3.78


def settings(path):
    """Plain NAME = VALUE assignments of a config.mk; computed values are left out."""
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*([^$]*)$", line)
        if found:
            values[found[1]] = found[2].strip()
    return values


class Report:
    def __init__(self, block, pending):
        self.block = block
        self.pending = pending
        self.failed = False

    def item(self, name, passed, text):
        key = f"floorplan/{self.block}/{name}"
        if passed:
            print(f"PASS {name}: {text}")
        elif key in self.pending:
            print(f"OPEN {name}: {text} (pending)")
        else:
            print(f"FAIL {name}: {text}")
            self.failed = True


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def macro_of(block, wrapper):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.search(rf"(^|[/.]){wrapper}[/.]u_mem$", inst.getName())]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", required=True)
    parser.add_argument("--synthesized", required=True, help="the synthesized database, for the utilization")
    parser.add_argument("--limits", default="signoff/mps_slice.limits.toml")
    parser.add_argument("--turn", nargs=2, metavar=("WRAPPER", "ORIENT"), help="turn a macro first, to see the check fail")
    args = parser.parse_args()

    config = settings(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report(block.getName(), pending_keys(Path("signoff/pending")))
    if args.turn:
        turned = macro_of(block, args.turn[0])
        turned.setPlacementStatus("PLACED")
        turned.setOrient(args.turn[1])
        turned.setPlacementStatus("FIRM")

    die, core = block.getDieArea(), block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # Outline from the planning figures
    cell_plan = float(config["SLICE_CELL_AREA"])
    macro_plan = float(config["SLICE_MACRO_AREA"])
    target = float(config["SLICE_UTILIZATION"])
    width = float(config["SLICE_WIDTH"])
    margin_x, margin_y = float(config["SLICE_MARGIN_X"]), float(config["SLICE_MARGIN_Y"])
    height = math.ceil((cell_plan + macro_plan) / target / (width - 2 * margin_x) / ROW) * ROW + 2 * margin_y
    report.item("outline", abs(die.dx() / dbu - width) < 0.01 and abs(die.dy() / dbu - height) < 0.01,
                f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, planned {width:.2f} x {height:.2f} um")

    # Utilization: the outline holds the synthesized cells and the macros at the target
    synthesized = odb.dbDatabase.create()
    odb.read_db(synthesized, args.synthesized)
    cells, buffers, macros = areas(synthesized.getChip().getBlock(), dbu)
    report.item("utilization", (cells + macros) / core_area <= target + 0.005,
                f"{100 * (cells + macros) / core_area:.1f}% synthesized ({cells:.0f} um2 of cells without buffers, "
                f"{macros:.0f} um2 of macros in {core_area:.0f} um2 of core), target {100 * target:.0f}%")
    cells, buffers, macros = areas(block, dbu)
    print(f"      placed: {100 * (cells + macros) / core_area:.1f}% without buffers, "
          f"{100 * (cells + buffers + macros) / core_area:.1f}% with them, scan flops included")

    # Macros: orientation, edges and keep-outs
    halo_x, halo_y = (float(value) * dbu for value in config["MACRO_PLACE_HALO"].split())
    keep_outs = []
    for wrapper, (orient, facing, edges) in MACROS.items():
        inst = macro_of(block, wrapper)
        if inst is None:
            report.item(f"macro/{wrapper}", False, "no single macro behind this wrapper")
            continue
        box = inst.getBBox()
        against = {
            "north": core.yMax() - box.yMax() < ROW * dbu,
            "south": box.yMin() - core.yMin() < ROW * dbu,
            "west": box.xMin() - core.xMin() < dbu,
            "east": core.xMax() - box.xMax() < dbu,
            "centre": abs((box.xMin() - core.xMin()) - (core.xMax() - box.xMax())) < 2 * dbu,
        }
        report.item(f"macro/{wrapper}/orientation", inst.getOrient() == orient,
                    f"{inst.getOrient()}, {facing} wants {orient}" if inst.getOrient() != orient
                    else f"{orient}, {facing}")
        missing = sorted(edge for edge in edges if not against[edge])
        report.item(f"macro/{wrapper}/place", not missing and inst.isFixed(),
                    f"at ({box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f})" + (f", not {' and '.join('centred' if edge == 'centre' else 'against the ' + edge + ' edge' for edge in missing)}" if missing else "")
                    + ("" if inst.isFixed() else ", not fixed"))
        keep_outs.append((wrapper, box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    bank0, bank1 = macro_of(block, "u_bank0"), macro_of(block, "u_bank1")
    if bank0 and bank1:
        channel = (bank0.getBBox().yMin() - bank1.getBBox().yMax()) / dbu
        report.item("macro/read_channel", bank1.getBBox().yMax() < bank0.getBBox().yMin() and channel >= 2 * halo_y / dbu,
                    f"{channel:.2f} um between the banks' pin faces")

    # The columns beside the banks hold no cells either
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        keep_outs.append(("the bank columns", box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for wrapper, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(f"{inst.getName()} in the keep-out of {wrapper}")
    report.item("keep_outs", not intruders, f"{len(intruders)} cells in macro keep-outs" + (f", first {intruders[0]}" if intruders else ""))

    # Pins and layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.item("routing/top_layer", config.get("MAX_ROUTING_LAYER") == top_layer,
                f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, the specification's {top_layer}")
    tech = db.getTech()
    ceiling = tech.findLayer(top_layer).getRoutingLevel()
    off_side, too_high, supply_pins = [], [], []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.append(layer.getName())
                    continue
                if layer.getRoutingLevel() > ceiling:
                    too_high.append(f"{bterm.getName()} on {layer.getName()}")
                if shape.yMin() != die.yMin():
                    off_side.append(bterm.getName())
    report.item("pins/south", not off_side, f"{len(off_side)} signal pins off the south edge" + (f", first {off_side[0]}" if off_side else ""))
    report.item("pins/layers", not too_high, f"{len(too_high)} signal pins above {top_layer}" + (f", first {too_high[0]}" if too_high else ""))
    report.item("pins/supply", bool(supply_pins) and set(supply_pins) == {supply_layer},
                f"supply pins on {', '.join(sorted(set(supply_pins))) or 'no layer'}, the specification's {supply_layer}")
    wires_high = [net.getName() for net in block.getNets()
                  if net.getSigType() not in ("POWER", "GROUND") and net.getWire() and wire_above(net, ceiling)]
    report.item("routing/wires", not wires_high, f"{len(wires_high)} signal nets wired above {top_layer}")

    # Scan
    plain, scan = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_sdf"):
            scan.append(inst)
        elif re.match(r"sg13g2_(df|dl)", name):
            plain.append(inst)
    stray = [inst.getName() for inst in plain if "u_rst_" not in inst.getName()]
    report.item("scan/flops", not stray and scan, f"{len(scan)} scan flops, {len(plain)} plain ones in the reset release"
                + (f", {len(stray)} others, first {stray[0]}" if stray else ""))

    loose = [inst.getName() for inst in scan if source_port(inst.findITerm("SCE")) != "scan_en"]
    report.item("scan/enable", not loose, f"{len(loose)} scan flops off scan_en" + (f", first {loose[0]}" if loose else ""))

    chained = set()
    for entry in config.get("SCAN_CHAINS", "").split():
        index, clock = entry.split(":")
        length, faults = trace_chain(block, int(index), chained)
        report.item(f"scan/chain{index}", not faults, f"{length} flops on {clock}" + (f", {faults[0]}" if faults else ""))
    unchained = len(scan) - len(chained)
    report.item("scan/chained", unchained == 0, f"{len(chained)} of {len(scan)} scan flops in a chain")

    sys.exit(1 if report.failed else 0)


def wire_above(net, ceiling):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return False
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > ceiling:
            return True


def areas(block, dbu):
    """Cell area without buffers, buffer area and macro area in um2."""
    cells = buffers = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif BUFFER.match(master.getName()):
            buffers += area
        elif not PHYSICAL.match(master.getName()):
            cells += area
    return cells, buffers, macros


def is_buffer(inst):
    return bool(BUFFER.match(inst.getMaster().getName()))


def source_port(iterm):
    """The port that drives a pin, through buffers."""
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return None
        iterm = drivers[0].getInst().findITerm("A")
    return None


def loads(net):
    """Pins and output ports that a net reaches, through buffers."""
    pins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            if is_buffer(iterm.getInst()):
                following = iterm.getInst().findITerm("X").getNet()
                if following is not None:
                    nets.append(following)
            else:
                pins.append(iterm)
    return pins, ports


def trace_chain(block, index, chained):
    """Follow scan_in[index] through SCD and Q to scan_out[index]."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length, faults = 0, []
    while net is not None:
        pins, ports = loads(net)
        if f"scan_out[{index}]" in ports:
            return length, faults
        nexts = [pin.getInst() for pin in pins
                 if pin.getMTerm().getName() == "SCD" and pin.getInst().getMaster().getName().startswith("sg13g2_sdf")]
        if len(nexts) != 1:
            faults.append(f"{len(nexts)} scan inputs after {length} flops")
            return length, faults
        inst = nexts[0]
        if inst.getName() in chained:
            faults.append(f"{inst.getName()} is in a chain twice")
            return length, faults
        chained.add(inst.getName())
        length += 1
        net = inst.findITerm("Q").getNet()
    faults.append(f"the chain stops after {length} flops")
    return length, faults


main()
