import argparse
import os
import re
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def-in", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--def-out", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--drc", required=True, help="router marker report")
parser.add_argument("--named-out", required=True, help="nets that the router markers name")
parser.add_argument("--passes", type=int, default=20, help="router passes")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--held", choices=["obstructions", "swires"], default="obstructions",
                    help="what the detailed router sees of the held nets")
arguments = parser.parse_args()

tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_in)
block = design.getBlock()
routed = set(open(arguments.nets).read().split())

# HELD NETS
# Every other net becomes special, so the router leaves it alone. For global route its wires are
# obstructions of the same shapes, which count against each layer's capacity (special wires do
# not). For detailed route each held net's shapes on a layer are joined into the fewest
# rectangles and given as obstructions: shapes side by side would make corners that the net's
# merged shape does not have, which the router reports and can never clear (r23). Special wires
# (--held swires) serve too, but the router checks neither end-of-line nor corner spacing
# against them, and on r24b's round-2 nets it left 20 such markers, against 9 with the joined
# obstructions. Fill and decap cells carry no pin, so they are left out of this session.
started = time.time()
held_shapes = {}
obstructions = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = item.getViaXY()
                shapes.append(("via", via, x, y))
                for box in via.getBoxes():
                    obstructions.append(odb.dbObstruction_create(
                        block, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                box = item.getBox()
                shapes.append(("box", item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                obstructions.append(odb.dbObstruction_create(
                    block, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    held_shapes[net.getName()] = shapes
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()
spacers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in spacers:
    odb.dbInst_destroy(inst)
print(f"held nets: {len(held_shapes)}, {len(obstructions)} shapes, {len(spacers)} spacers left out "
      f"({time.time() - started:.0f} s)")

# ROUTING
# The global router finds the clock nets through the constraints, and keeps them on M4 to M7 as
# the flow did; without them the clock leaves went down to M2 among the changed nets.
for liberty in arguments.liberty:
    design.evalTclString(f"read_liberty {liberty}")
design.evalTclString(f"read_sdc {arguments.sdc}")
design.evalTclString(f"set_thread_count {arguments.threads}")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("global_route -verbose")

for obstruction in obstructions:
    odb.dbObstruction.destroy(obstruction)


def joined(boxes):
    """Rectangles of one net on one layer, joined wherever two make one rectangle."""
    boxes = sorted(set(boxes))
    changed = True
    while changed:
        changed = False
        out = []
        for box in boxes:
            for index, other in enumerate(out):
                column = box[0] == other[0] and box[2] == other[2] and box[1] <= other[3] and other[1] <= box[3]
                row = box[1] == other[1] and box[3] == other[3] and box[0] <= other[2] and other[0] <= box[2]
                inside = other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]
                around = box[0] <= other[0] and box[1] <= other[1] and other[2] <= box[2] and other[3] <= box[3]
                if column or row or inside or around:
                    out[index] = (min(box[0], other[0]), min(box[1], other[1]),
                                  max(box[2], other[2]), max(box[3], other[3]))
                    changed = True
                    break
            else:
                out.append(box)
        boxes = out
    return boxes


obstructions = []
for name, shapes in held_shapes.items():
    if arguments.held == "swires":
        swire = odb.dbSWire.create(block.findNet(name), "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox.create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
        continue
    by_layer = {}
    for shape in shapes:
        if shape[0] == "via":
            for box in shape[1].getBoxes():
                by_layer.setdefault(box.getTechLayer(), []).append(
                    (shape[2] + box.xMin(), shape[3] + box.yMin(), shape[2] + box.xMax(), shape[3] + box.yMax()))
        else:
            by_layer.setdefault(shape[1], []).append(tuple(shape[2:6]))
    for layer, boxes in by_layer.items():
        obstructions += [odb.dbObstruction_create(block, layer, *box) for box in joined(boxes)]
print(f"held wires for detailed route as {arguments.held}: {len(obstructions)} joined obstructions "
      f"({time.time() - started:.0f} s)")
design.evalTclString(f"detailed_route -output_drc {arguments.drc} -droute_end_iter {arguments.passes} "
                     "-verbose 1")
for obstruction in obstructions:
    odb.dbObstruction.destroy(obstruction)


def markers(path):
    """Router markers, and the held nets that they name."""
    text = open(path).read() if os.path.exists(path) else ""
    items = text.split("violation type:")[1:]
    names = set()
    for item in items:
        names.update(name for name in re.findall(r"net:(\S+)", item) if name in held_shapes)
    return len(items), names


# NETS FOR A SECOND ROUND
# Where a held wire lies over the only access to a pin, the router cannot clear the marker. Every
# signal net that a marker names, held or routed, is listed for a second round, which routes
# them with the rest held; a supply net that a marker names stays as it is.
count, named = markers(arguments.drc)
for item in open(arguments.drc).read().split("violation type:")[1:] if count else []:
    named.update(name for name in re.findall(r"net:(\S+)", item) if name in routed or name in held_shapes)
print(f"routed: {len(routed)} nets, {count} router markers, {len(named)} nets named by them")
for name in sorted(named):
    print(f"named: {name}")
with open(arguments.named_out, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(named)))
design.writeDef(arguments.def_out)
