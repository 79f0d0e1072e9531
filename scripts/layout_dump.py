# Usage: openroad -python -exit scripts/layout_dump.py DATABASE.odb OUTPUT.json
import json
import sys

import odb

PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


shapes = {"die": box_um(block.getDieArea()), "core": box_um(block.getCoreArea()),
          "macro": [], "cell": [], "flop": [], "spare": [], "tap": [], "soft": [], "hard": [], "pin": [],
          "m6": [], "m7": []}

# INSTANCES
for inst in block.getInsts():
    if inst.getPlacementStatus() not in PLACED:
        continue
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        shapes["macro"].append(box_um(inst.getBBox()))
    elif name.startswith("TAP"):
        shapes["tap"].append(box_um(inst.getBBox()))
    elif inst.getName().startswith("spare_"):
        shapes["spare"].append(box_um(inst.getBBox()))
    elif name.startswith("SDF"):
        shapes["flop"].append(box_um(inst.getBBox()))
    else:
        shapes["cell"].append(box_um(inst.getBBox()))

# BLOCKAGES AND PINS
for blockage in block.getBlockages():
    shapes["soft" if blockage.isSoft() else "hard"].append(box_um(blockage.getBBox()))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        shapes["pin"].extend(box_um(box) for box in pin.getBoxes())

# UPPER GRID STRAPS
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M6", "M7"):
                shapes[box.getTechLayer().getName().lower()].append(box_um(box))

with open(sys.argv[2], "w") as output:
    json.dump(shapes, output)
