"""Router rule check of a round's spliced block, with every net a regular net.

In the routing session the held nets are special wires, and the detailed router checks neither
end-of-line nor corner spacing between a routed wire and a special one (r23b: 52 such markers
in the spliced block, none in the session). This check reads the spliced DEF as the block is,
runs the router's own rule check over the area of the routed nets, and drops the markers that
the start database has at the same place. Every signal net that an added marker names is
listed for the next round.

With --start, it checks the start database over the whole die and writes the markers that
the rounds compare against.
"""
import argparse
import re
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--start", help="the database before the ECO: check the whole die")
parser.add_argument("--def-in", help="a round's spliced block")
parser.add_argument("--nets", help="every net routed so far: the check covers their wires")
parser.add_argument("--baseline", help="the markers of the start database")
parser.add_argument("--report", required=True, help="the router's marker report")
parser.add_argument("--named-out", help="signal nets that the added markers name")
parser.add_argument("--margin", type=float, default=2.0, help="um around the routed wires")
parser.add_argument("--rounds", nargs="*", default=[], help="the nets of each round so far")
parser.add_argument("--reach", type=float, default=0.3,
                    help="um: held wires this near a marker of a net named again are freed with it")
arguments = parser.parse_args()
if bool(arguments.start) == bool(arguments.def_in):
    parser.error("give --start or --def-in")
if arguments.def_in and not (arguments.nets and arguments.baseline and arguments.named_out):
    parser.error("--def-in needs --nets, --baseline and --named-out")

started = time.time()
tech = Tech()
design = Design(tech)
if arguments.start:
    design.readDb(arguments.start)
else:
    for lef in arguments.lef:
        tech.readLef(lef)
    design.readDef(arguments.def_in)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

if arguments.start:
    box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
else:
    routed = set(open(arguments.nets).read().split())
    boxes = []
    for name in routed:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"check: net {name} of the list is not in the block")
        if net.getWire() is None:
            raise SystemExit(f"check: net {name} of the list has no wires")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                x, y = shape.point.x(), shape.point.y()
                boxes.append((x, y, x, y))
    margin = int(arguments.margin * units)
    box = (max(die.xMin(), min(b[0] for b in boxes) - margin),
           max(die.yMin(), min(b[1] for b in boxes) - margin),
           min(die.xMax(), max(b[2] for b in boxes) + margin),
           min(die.yMax(), max(b[3] for b in boxes) + margin))
design.evalTclString(f"set_thread_count {arguments.threads}")
design.evalTclString("drt::check_drc -box {%d %d %d %d} -output_file %s" % (*box, arguments.report))


def markers(path):
    """(type, layer, box, sources) of each marker; an unread marker stops the check."""
    found = []
    for item in open(path).read().split("violation type:")[1:]:
        kind = item.split("\n")[0].strip()
        sources = re.search(r"srcs:(.*)", item)
        place = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", item)
        if not kind or sources is None or place is None:
            raise SystemExit(f"check: unread marker in {path}: {item.strip()[:200]}")
        found.append((kind, place.group(5), tuple(float(value) for value in place.groups()[:4]),
                      tuple(sorted(sources.group(1).split()))))
    return found


found = markers(arguments.report)
seconds = time.time() - started
area = f"({box[0] / units:.1f}, {box[1] / units:.1f}) to ({box[2] / units:.1f}, {box[3] / units:.1f}) um"
if arguments.start:
    print(f"check: start database, {len(found)} markers over the die {area} ({seconds:.0f} s)")
    raise SystemExit(0)

start = set(markers(arguments.baseline))
added = [marker for marker in found if marker not in start]
named = set()
for kind, layer, place, sources in added:
    for source in sources:
        owner, _, name = source.partition(":")
        net = block.findNet(name) if owner == "net" else None
        if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            named.add(name)
print(f"check: {len(found)} markers over {area}, {len(found) - len(added)} of them in the start "
      f"database, {len(added)} added, naming {len(named)} signal nets ({seconds:.0f} s)")
for kind, layer, place, sources in added:
    print(f"added: {kind} on {layer} at {place[0]:.3f} {place[1]:.3f} um: {' '.join(sources)}")

# NEIGHBOURS
# A net that was routed in two rounds and is named again keeps meeting held wires that the
# router cannot see, so the held nets with wires within --reach of such a marker, on its layer,
# are routed with it in the next round.
def boxes_of(net):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = item.getViaXY()
                found += [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                           y + box.yMax()) for box in via.getBoxes()]
            else:
                box = item.getBox()
                found.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


rounds = [set(open(path).read().split()) for path in arguments.rounds]
again = {name for name in named if sum(name in nets for nets in rounds) >= 2}
spots = {}
reach = arguments.reach * units
for kind, layer, place, sources in added:
    if any(source.partition(":")[2] in again for source in sources):
        spots.setdefault(layer, []).append((place[0] * units - reach, place[1] * units - reach,
                                            place[2] * units + reach, place[3] * units + reach))
if spots:
    window = [min(box[0] for boxes in spots.values() for box in boxes),
              min(box[1] for boxes in spots.values() for box in boxes),
              max(box[2] for boxes in spots.values() for box in boxes),
              max(box[3] for boxes in spots.values() for box in boxes)]
    neighbours = set()
    for net in block.getNets():
        if net.getName() in named or net.isSpecial() or net.getWire() is None \
                or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, left, low, right, high in boxes_of(net):
            if right < window[0] or left > window[2] or high < window[1] or low > window[3]:
                continue
            if any(left < box[2] and box[0] < right and low < box[3] and box[1] < high
                   for box in spots.get(layer, [])):
                neighbours.add(net.getName())
                break
    print(f"check: {len(again)} nets named again after two rounds ({' '.join(sorted(again))}), "
          f"{len(neighbours)} held nets within {arguments.reach} um of their markers freed with them")
    named |= neighbours
with open(arguments.named_out, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(named)))
