import argparse
import json
import math
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--start", required=True, help="database before the ECO")
parser.add_argument("--cones", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chains", required=True, help="chain report to write")
parser.add_argument("--spacers", required=True, help="list of the spacers removed")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
database = block.getDb()
with open(arguments.cones) as handle:
    cones = json.load(handle)
report = open(arguments.report, "w")


def log(line):
    print(line)
    report.write(line + "\n")


start_db = odb.dbDatabase.create()
odb.read_db(start_db, arguments.start)
start_names = {inst.getName() for inst in start_db.getChip().getBlock().getInsts()}
new = [inst for inst in block.getInsts() if inst.getName() not in start_names]
new_names = {inst.getName() for inst in new}
flops = [inst for inst in new if inst.getMaster().isSequential()]
log(f"new cells: {len(new)}, {len(flops)} of them flops")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# FIRST PLACES
# Each new cell goes to the mean place of what it connects to: the drivers of the nets it reads,
# the nearby loads of the nets it drives, and other new cells, by repeated averaging.
anchors = defaultdict(list)
links = defaultdict(set)
for inst in new:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getSigType() != "SIGNAL":
            continue
        others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
        fixed = [other for other in others if other.getInst().getName() not in new_names]
        sources = [other for other in fixed if other.isOutputSignal()]
        sinks = [other for other in fixed if other.isInputSignal()]
        points = [center(other.getInst()) for other in sources]
        if len(sinks) <= 8:
            points += [center(other.getInst()) for other in sinks]
        anchors[inst.getName()] += points
        for other in others:
            if other.getInst().getName() in new_names:
                links[inst.getName()].add(other.getInst().getName())

core = block.getCoreArea()
position = {}
for inst in new:
    points = anchors[inst.getName()]
    position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
        if points else ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for _ in range(50):
    following = {}
    for inst in new:
        points = anchors[inst.getName()] + [position[name] for name in links[inst.getName()]]
        if points:
            following[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                         sum(p[1] for p in points) / len(points))
        else:
            following[inst.getName()] = position[inst.getName()]
    position = following

# SPREADING
# The cones meet in the register file, whose tiles are already about half full, and legalized
# where they land they filled one 10 um tile to 69%. Each new cell, largest first, takes the
# closest 5 um bin around its place that stays below 60% of its row area with it.
BIN = 5 * block.getDbUnitsPerMicron()
TARGET = 0.6
filled = defaultdict(float)
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName() in new_names or master.getType() != "CORE" or not inst.isPlaced():
        continue
    x, y = center(inst)
    filled[(int(x // BIN), int(y // BIN))] += master.getWidth() * master.getHeight()
# Only row area counts, so that no cell is sent over a macro or into a keep-out.
room = defaultdict(float)
for row in block.getRows():
    box = row.getBBox()
    for bx in range(box.xMin() // BIN, (box.xMax() - 1) // BIN + 1):
        for by in range(box.yMin() // BIN, (box.yMax() - 1) // BIN + 1):
            width = min(box.xMax(), (bx + 1) * BIN) - max(box.xMin(), bx * BIN)
            height = min(box.yMax(), (by + 1) * BIN) - max(box.yMin(), by * BIN)
            if width > 0 and height > 0:
                room[(bx, by)] += width * height
order = sorted(new, key=lambda inst: -inst.getMaster().getWidth())
spread = 0
for inst in order:
    x, y = position[inst.getName()]
    home = (int(x // BIN), int(y // BIN))
    size = inst.getMaster().getWidth() * inst.getMaster().getHeight()
    for radius in range(0, 20):
        ring = [(home[0] + dx, home[1] + dy) for dx in range(-radius, radius + 1)
                for dy in range(-radius, radius + 1) if max(abs(dx), abs(dy)) == radius]
        ring = [key for key in ring if filled[key] + size <= TARGET * room[key]]
        if ring:
            key = min(ring, key=lambda key: math.hypot((key[0] + 0.5) * BIN - x, (key[1] + 0.5) * BIN - y))
            break
    else:
        key = home
    filled[key] += size
    if key != home:
        position[inst.getName()] = ((key[0] + 0.5) * BIN, (key[1] + 0.5) * BIN)
        spread += 1
log(f"spreading: {spread} of {len(new)} new cells moved to another {BIN // block.getDbUnitsPerMicron()} um bin")

for inst in new:
    x, y = position[inst.getName()]
    master = inst.getMaster()
    x = min(max(int(x - master.getWidth() / 2), core.xMin()), core.xMax() - master.getWidth())
    y = min(max(int(y - master.getHeight() / 2), core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# LEGALIZATION
# Fill and decap cells leave the rows for the legalizer and come back where no new cell stands.
# Every other cell is locked, so only the new cells move.
spacers = []
for inst in list(block.getInsts()):
    if inst.getMaster().getType() == "CORE_SPACER":
        spacers.append((inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient()))
        odb.dbInst_destroy(inst)

status = {}
for inst in block.getInsts():
    if inst.getName() not in new_names:
        status[inst.getName()] = inst.getPlacementStatus()
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")

design.evalTclString("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])

# PIN ACCESS
# The router may not move the held wires, so a pin under which every M2 track is taken by them
# has no access point, and the router then tries without end around it. Held M1 and V1 shapes,
# which the old routes put over fill cells, short to the new cell's metal, and the router does
# not check one fixed shape against another. A new cell with either is moved: a locked stand-in
# fills its site and the cell is legalized again, up to five times.
def connections(net):
    return {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}


start_block = start_db.getChip().getBlock()
start_pins = {net.getName(): connections(net) for net in start_block.getNets()}
held = {net.getName() for net in block.getNets()
        if not net.isSpecial() and start_pins.get(net.getName()) == connections(net)}
m2 = database.getTech().findLayer("M2")
low_layers = {database.getTech().findLayer(name) for name in ("M1", "V1")}
grid = block.findTrackGrid(m2)
tracks = []
for index in range(grid.getNumGridPatternsY()):
    origin, count, step = grid.getGridPatternY(index)
    tracks += [origin + step * number for number in range(count)]
window = odb.Rect(min(inst.getBBox().xMin() for inst in new) - 20000, min(inst.getBBox().yMin() for inst in new) - 20000,
                  max(inst.getBBox().xMax() for inst in new) + 20000, max(inst.getBBox().yMax() for inst in new) + 20000)
held_m2 = defaultdict(list)
held_low = defaultdict(list)
for net in block.getNets():
    if net.getName() not in held or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            boxes, low = [], []
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = item.getViaXY()
                boxes = [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                         for box in via.getBoxes() if box.getTechLayer() == m2]
                low = [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                       for box in via.getBoxes() if box.getTechLayer() in low_layers]
            elif item.getTechLayer() == m2:
                box = item.getBox()
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            elif item.getTechLayer() in low_layers:
                box = item.getBox()
                low = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for box in low:
                for column in range(box[0] // 1000, box[2] // 1000 + 1):
                    for row in {box[1] // 1000, box[3] // 1000}:
                        held_low[(column, row)].append(box)
            for box in boxes:
                if box[2] < window.xMin() or box[0] > window.xMax() or box[3] < window.yMin() or box[1] > window.yMax():
                    continue
                for column in range(box[0] // 1000, box[2] // 1000 + 1):
                    held_m2[(column, box[1] // 1000)].append(box)
                    held_m2[(column, box[3] // 1000)].append(box)
MARGIN_X, MARGIN_Y = 40, 20


def blocked(inst):
    """Held M1 or V1 shapes over the cell, and signal pins with no free M2 track at the middle
    or the ends of their extent."""
    count = 0
    cell = inst.getBBox()
    for column in range(cell.xMin() // 1000, cell.xMax() // 1000 + 1):
        for row in {cell.yMin() // 1000, cell.yMax() // 1000}:
            for left, low, right, high in held_low.get((column, row), []):
                if left < cell.xMax() and cell.xMin() < right and low < cell.yMax() and cell.yMin() < high:
                    count += 1
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        points = [(x, y) for y in tracks if box.yMin() <= y <= box.yMax()
                  for x in (box.xMin() + 9, (box.xMin() + box.xMax()) // 2, box.xMax() - 9)]
        free = any(not any(left - MARGIN_X <= x <= right + MARGIN_X and low - MARGIN_Y <= y <= high + MARGIN_Y
                           for left, low, right, high in held_m2.get((x // 1000, y // 1000), []))
                   for x, y in points)
        if points and not free:
            count += 1
    return count


stand_ins = []
filler = database.findMaster("FILLERxp5_ASAP7_75t_R")
for attempt in range(5):
    moved = [inst for inst in new if blocked(inst)]
    log(f"pin access round {attempt + 1}: {len(moved)} new cells under held M1 or V1 shapes or with a pin under held M2 wires")
    if not moved:
        break
    for inst in moved:
        box = inst.getBBox()
        for x in range(box.xMin(), box.xMax(), filler.getWidth()):
            stand_in = odb.dbInst_create(block, filler, f"eco_stand_in_{len(stand_ins)}")
            stand_in.setOrient(inst.getOrient())
            stand_in.setLocation(x, box.yMin())
            stand_in.setPlacementStatus("LOCKED")
            stand_ins.append(stand_in)
        inst.setPlacementStatus("PLACED")
    for inst in new:
        if inst not in moved:
            inst.setPlacementStatus("LOCKED")
    for inst in block.getInsts():
        if inst.getName() in status and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    design.evalTclString("detailed_placement")
    for inst in new:
        inst.setPlacementStatus("PLACED")
    for inst in block.getInsts():
        if inst.getName() in status:
            inst.setPlacementStatus(status[inst.getName()])
for stand_in in stand_ins:
    odb.dbInst_destroy(stand_in)

moves = []
for inst in new:
    x, y = position[inst.getName()]
    cx, cy = center(inst)
    moves.append(math.hypot(cx - x, cy - y) / block.getDbUnitsPerMicron())
log(f"legalization: mean move {sum(moves) / len(moves):.2f} um, largest {max(moves):.2f} um")

occupied = defaultdict(list)
for inst in new:
    box = inst.getBBox()
    occupied[box.yMin()].append((box.xMin(), box.xMax()))
kept, dropped = 0, []
for name, master_name, (x, y), orient in spacers:
    master = database.findMaster(master_name)
    overlap = any(x < right and left < x + master.getWidth() for left, right in occupied.get(y, []))
    if overlap:
        dropped.append(name)
        continue
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    kept += 1
# The gaps that the new cells leave in a removed spacer are filled again from the widest master
# of its flavour down.
widths = defaultdict(list)
for _, master_name, _, _ in spacers:
    flavour = master_name.rsplit("_", 1)[1]
    master = database.findMaster(master_name)
    if (master.getWidth(), master_name) not in widths[flavour]:
        widths[flavour].append((master.getWidth(), master_name))
for flavour in widths:
    widths[flavour].sort(reverse=True)
refilled = 0
dropped_set = set(dropped)
for name, master_name, (x, y), orient in spacers:
    if name not in dropped_set:
        continue
    end = x + database.findMaster(master_name).getWidth()
    cuts = sorted((left, right) for left, right in occupied[y] if left < end and x < right)
    free, cursor = [], x
    for left, right in cuts:
        if left > cursor:
            free.append((cursor, left))
        cursor = max(cursor, right)
    if cursor < end:
        free.append((cursor, end))
    for left, right in free:
        while left < right:
            width, fill = next((w, m) for w, m in widths[master_name.rsplit("_", 1)[1]] if w <= right - left)
            inst = odb.dbInst_create(block, database.findMaster(fill), f"ECO_FILL_{refilled}")
            inst.setOrient(orient)
            inst.setLocation(left, y)
            inst.setPlacementStatus("PLACED")
            left += width
            refilled += 1
log(f"spacers: {kept} kept, {len(dropped)} removed under new cells, {refilled} new in the gaps")
with open(arguments.spacers, "w") as handle:
    handle.write("\n".join(dropped) + "\n")


# CLOCK LEAVES
# A new flop hangs on the leaf net of the nearest flop that its own gate (or the clock port
# itself) already clocks, so the tree keeps its buffers and gates.
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    while True:
        source = driver(net)
        if source is None:
            bterms = [bterm.getName() for bterm in net.getBTerms()]
            return ("port", bterms[0]) if bterms else ("none", net.getName())
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            return ("inst", inst.getName())
        if re.match(r"^(BUF|INV|CKINV|HB)", name):
            upstream = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = upstream[0].getNet()
            continue
        return ("other", inst.getName())


roots = {}
by_root = defaultdict(list)
for inst in block.getInsts():
    if inst.getName() in new_names or not inst.getMaster().isSequential():
        continue
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None or inst.findITerm("SI") is None:
        continue
    net = clock.getNet()
    if net.getId() not in roots:
        roots[net.getId()] = clock_root(net)
    by_root[roots[net.getId()]].append(inst)

clock_of = {cell["name"]: cell["clock"] for cell in cones["cells"] if cell["register"]}


def scan_successor(flop):
    """The SI pin that the flop's scan output reaches through data buffers, and its net."""
    nets = [flop.findITerm("QN").getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().isSequential():
                return iterm
            if re.match(r"^(BUF|HB)", inst.getMaster().getName()) and not inst.getName().startswith("clk"):
                output = output_iterm(inst)
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return None


# A new flop goes to the nearest leaf of its clock that has taken fewer than three new flops, so
# that no leaf driver sees much more load than the tree sized it for.
MAX_PER_LEAF = 3


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


leaf_use = defaultdict(int)
for flop in sorted(flops, key=lambda inst: inst.getName()):
    source = clock_of[flop.getName()]
    key = ("port", source["port"]) if "port" in source else ("inst", source["inst"])
    candidates = by_root.get(key)
    if not candidates:
        sys.exit(f"{flop.getName()}: no flop in the block on {key}")
    fx, fy = center(flop)
    ranked = sorted(candidates, key=lambda inst: math.hypot(center(inst)[0] - fx, center(inst)[1] - fy))
    choice = None
    for neighbour in ranked:
        if leaf_use[neighbour.findITerm("CLK").getNet().getName()] < MAX_PER_LEAF \
                and scan_successor(neighbour) is not None:
            choice = neighbour
            break
    if choice is None:
        sys.exit(f"{flop.getName()}: no neighbour inside a chain")
    neighbour = choice
    successor = scan_successor(neighbour)
    leaf = neighbour.findITerm("CLK").getNet()
    flop.findITerm("CLK").connect(leaf)
    flop.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
    scan_net = successor.getNet()
    successor.disconnect()
    successor.connect(flop.findITerm("QN").getNet())
    flop.findITerm("SI").connect(scan_net)
    leaf_use[leaf.getName()] += 1
    distance = math.hypot(center(neighbour)[0] - fx, center(neighbour)[1] - fy) / block.getDbUnitsPerMicron()
    log(f"flop {flop.getName()}: leaf {leaf.getName()} ({sinks(leaf)} sinks), "
        f"after {neighbour.getName()} ({distance:.1f} um)")
log(f"leaves used: {len(leaf_use)}, at most {max(leaf_use.values())} new flops on one")


# CHAIN REPORT
def scan_loads(net):
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().isSequential():
                found.append(inst)
            elif re.match(r"^(BUF|HB)", inst.getMaster().getName()) and not inst.getName().startswith("clk"):
                output = output_iterm(inst)
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return found


lines = ["chain length  leaves shared  first flop / last flop"]
index = 0
while (port := block.findBTerm(f"scan_in[{index}]")) is not None:
    chain, net = [], port.getNet()
    while True:
        loads = scan_loads(net)
        if not loads:
            break
        if len(loads) > 1:
            sys.exit(f"chain {index}: {net.getName()} reaches {len(loads)} scan inputs")
        chain.append(loads[0])
        net = loads[0].findITerm("QN").getNet()
    leaves = [driver(flop.findITerm("CLK").getNet()).getInst().getName() for flop in chain]
    shared = sum(1 for first, second in zip(leaves, leaves[1:]) if first == second)
    lines.append(f"{index:<7d} {len(chain):5d} {len(set(leaves)):7d} {shared:6d}  "
                 f"{chain[0].getName()} / {chain[-1].getName()}")
    log(f"chain {index}: {len(chain)} flops")
    index += 1
lines += ["", "Chains after the MIN_LEVEL ECO, each new flop next to a flop on its own clock leaf.",
          "Leaves counts the leaf drivers along a chain, and shared the shift paths whose two flops",
          "hang on one leaf driver."]
with open(arguments.chains, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SUPPLIES
design.evalTclString("global_connect")
open_supply = [inst.getName() for inst in block.getInsts()
               if any(iterm.getNet() is None for iterm in inst.getITerms()
                      if iterm.getSigType() in ("POWER", "GROUND"))]
if open_supply:
    sys.exit(f"supply pins left open on {len(open_supply)} cells, {open_supply[:3]}")
log("supplies: every cell connected")

design.evalTclString("check_placement")
design.writeDb(arguments.out)
log(f"written {arguments.out}")
