import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--def-out", required=True)
parser.add_argument("--nets", required=True, help="list of the nets to route")
arguments = parser.parse_args()


def connections(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    return pins | {("PIN", bterm.getName()) for bterm in net.getBTerms()}


start_db = odb.dbDatabase.create()
odb.read_db(start_db, arguments.start)
start = {net.getName(): connections(net) for net in start_db.getChip().getBlock().getNets()
         if not net.isSpecial()}

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()

# NETS OVER NEW METAL
# Flops and a few gates carry M2 of their own. A held wire over that M2 would short to the new
# cell, and the router does not check one fixed shape against another, so such a net is routed
# again too.
start_names = {inst.getName() for inst in start_db.getChip().getBlock().getInsts()}
m2 = block.getDb().getTech().findLayer("M2")
own_m2 = []
for inst in block.getInsts():
    if inst.getName() in start_names or inst.getMaster().getType() != "CORE":
        continue
    master = inst.getMaster()
    boxes = [box for box in master.getObstructions() if box.getTechLayer() == m2]
    boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
              for box in mpin.getGeometry() if box.getTechLayer() == m2]
    # The instance's own transform: its location is the lower left of the placed cell, not
    # the origin of the flipped master.
    transform = inst.getTransform()
    for box in boxes:
        points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for point in points:
            transform.apply(point)
        own_m2.append((min(p.x() for p in points), min(p.y() for p in points),
                       max(p.x() for p in points), max(p.y() for p in points)))
bins = {}
for box in own_m2:
    for column in range(box[0] // 1000, box[2] // 1000 + 1):
        bins.setdefault((column, box[1] // 1000), []).append(box)
        bins.setdefault((column, box[3] // 1000), []).append(box)
SPACING = 20


def over_new_m2(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = item.getViaXY()
                boxes = [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                         for box in via.getBoxes() if box.getTechLayer() == m2]
            elif item.getTechLayer() == m2:
                box = item.getBox()
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            else:
                continue
            for left, low, right, high in boxes:
                for column in range(left // 1000, right // 1000 + 1):
                    for row in {low // 1000, high // 1000}:
                        for other in bins.get((column, row), []):
                            if other[0] < right + SPACING and left - SPACING < other[2] \
                                    and other[1] < high + SPACING and low - SPACING < other[3]:
                                return True
    return False


# NETS TO ROUTE
# A net is routed again when it is new, its pins differ from the start or it lies over a new
# cell's M2; every other net keeps its wires as they are.
changed, over = [], []
for net in block.getNets():
    if net.isSpecial():
        continue
    moved_pins = start.get(net.getName()) != connections(net)
    if not moved_pins and net.getWire() is not None and over_new_m2(net):
        over.append(net.getName())
    if moved_pins or net.getName() in over:
        changed.append(net.getName())
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        net.setWireOrdered(False)
with open(arguments.nets, "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
print(f"nets to route: {len(changed)}, {len(over)} of them held nets over a new cell's M2")
for name in over:
    print(f"over new M2: {name}")
design.writeDef(arguments.def_out)
