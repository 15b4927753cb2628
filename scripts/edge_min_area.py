"""Minimum metal area along the edges of hardened blocks in a merged GDS.

klayout -b -r scripts/edge_min_area.py -rd gds=GDS -rd top=CELL -rd block=CELL [-rd band=UM]

Sign-off's DRC of the top checks a hardened block that passed on its own as a
black box: it keeps the block's own wires near its edge but not the via cells
that they end on, so a short stub whose via pad makes up its area reads under
the minimum. This check reads the full merged layout instead. For every
instance of the block it flattens Metal1 to Metal5 in a band along the
instance's outline, merges each layer, and reports each polygon under the
kit's minimum area (M1.d, Mn.d) that touches the band.
"""

import json
import os
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0, "M1_d"), "Metal2": (10, 0, "Mn_d"), "Metal3": (30, 0, "Mn_d"),
          "Metal4": (50, 0, "Mn_d"), "Metal5": (67, 0, "Mn_d")}

# A polygon cut by the window's edge is at least this wide and 5 um long
MARGIN_UM = 5.0


def fail(message):
    print(f"EDGE MIN AREA FAIL: {message}")
    sys.exit(1)


def main():
    names = ("gds", "top", "block")
    values = {name: globals().get(name) for name in names}
    missing = [name for name, value in values.items() if not value]
    if missing:
        fail(f"missing -rd {', '.join(missing)}")
    band_um = float(globals().get("band") or 2.0)
    if not os.path.isfile(values["gds"]):
        fail(f"no GDS at {values['gds']}")
    rules_path = os.path.join(os.environ.get("PDK_ROOT", ""),
                              "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    if not os.path.isfile(rules_path):
        fail(f"no rule values at {rules_path}")
    with open(rules_path) as stream:
        rules = json.load(stream)

    layout = db.Layout()
    layout.read(values["gds"])
    top = layout.cell(values["top"])
    block = layout.cell(values["block"])
    if top is None or block is None:
        fail(f"no cell {values['top'] if top is None else values['block']} in {values['gds']}")
    dbu = layout.dbu
    band = int(round(band_um / dbu))
    margin = int(round(MARGIN_UM / dbu))

    outlines = []
    it = top.begin_instances_rec()
    while not it.at_end():
        if it.inst_cell().cell_index() == block.cell_index():
            outlines.append(it.inst_cell().bbox().transformed(it.trans() * it.inst_trans()))
        it.next()
    if not outlines:
        fail(f"no instance of {values['block']} under {values['top']}")

    misses = 0
    checked = 0
    for name, (layer, datatype, rule) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"no {name} ({layer}/{datatype}) in {values['gds']}")
        if rule not in rules.get("drc_rules", rules):
            fail(f"no {rule} in {rules_path}")
        limit = float(rules.get("drc_rules", rules)[rule])
        for outline in outlines:
            ring = db.Region(outline.enlarged(band, band)) - db.Region(outline.enlarged(-band, -band))
            window = outline.enlarged(band + margin, band + margin)
            shapes = db.Region(top.begin_shapes_rec_touching(index, window))
            shapes &= db.Region(window) - db.Region(outline.enlarged(-band - margin, -band - margin))
            polygons = shapes.merged().interacting(ring)
            for polygon in polygons.each():
                checked += 1
                area = polygon.area() * dbu * dbu
                if area < limit - 1e-9:
                    box = polygon.bbox()
                    print(f"{name} {rule}: {area:.4f} um2 under {limit} at "
                          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
                    misses += 1
    print(f"edge min area: {len(outlines)} instances of {values['block']}, {checked} polygons within "
          f"{band_um} um of their outlines, {misses} under the minimum")
    if checked == 0:
        fail("no metal found along the outlines")
    if misses:
        fail(f"{misses} polygons under the minimum area")
    print("EDGE MIN AREA PASS")


main()
