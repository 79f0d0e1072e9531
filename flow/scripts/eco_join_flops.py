import argparse
import math
import re
import sys
from collections import defaultdict

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--flops", required=True,
                    help="one flop a line: instance, then 'port NAME' or 'gate INSTANCE' for its clock")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--chains", required=True, help="chain report to write")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
report = open(arguments.report, "w")


def log(line):
    print(line)
    report.write(line + "\n")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def on_chain(net):
    """Whether the net is reached, through data buffers, from a flop or a port."""
    while net is not None:
        if net.getBTerms():
            return True
        source = driver(net)
        if source is None:
            return False
        inst = source.getInst()
        if inst.getMaster().isSequential():
            return True
        if not re.match(r"^(BUF|HB)", inst.getMaster().getName()) or inst.getName().startswith("clk"):
            return False
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return False


# FLOP LIST
clock_of = {}
flops = []
for number, line in enumerate(open(arguments.flops), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3 or fields[1] not in ("port", "gate"):
        sys.exit(f"{arguments.flops}:{number}: expected 'instance port NAME' or 'instance gate INSTANCE'")
    name, kind, source = fields
    flop = block.findInst(name)
    if flop is None or not flop.getMaster().isSequential():
        sys.exit(f"{name}: no flop of that name in the block")
    if any(flop.findITerm(pin) is None for pin in ("CLK", "SI", "SE", "QN")):
        sys.exit(f"{name}: {flop.getMaster().getName()} is not a scan flop")
    if flop.findITerm("QN").getNet() is None:
        sys.exit(f"{name}: its output is on no net")
    # A flop already in a chain would leave a gap behind it.
    if on_chain(flop.findITerm("SI").getNet()):
        sys.exit(f"{name}: its scan input is already on a chain")
    clock_of[name] = ("port", source) if kind == "port" else ("inst", source)
    flops.append(flop)
joining = set(clock_of)
log(f"flops to join: {len(flops)}")


# CLOCK LEAVES
# A flop hangs on the leaf net of the nearest flop that its own gate (or the clock port itself)
# already clocks, so the tree keeps its buffers and gates.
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
    if inst.getName() in joining or not inst.getMaster().isSequential():
        continue
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None or inst.findITerm("SI") is None:
        continue
    net = clock.getNet()
    if net.getId() not in roots:
        roots[net.getId()] = clock_root(net)
    by_root[roots[net.getId()]].append(inst)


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


# A flop goes to the nearest leaf of its clock that has taken fewer than three added flops, so
# that no leaf driver sees much more load than the tree sized it for.
MAX_PER_LEAF = 3


def sinks(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


leaf_use = defaultdict(int)
for flop in sorted(flops, key=lambda inst: inst.getName()):
    key = clock_of[flop.getName()]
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
if leaf_use:
    log(f"leaves used: {len(leaf_use)}, at most {max(leaf_use.values())} added flops on one")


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
lines += ["", "Chains after the ECO, each joined flop next to a flop on its own clock leaf.",
          "Leaves counts the leaf drivers along a chain, and shared the shift paths whose two flops",
          "hang on one leaf driver."]
with open(arguments.chains, "w") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(arguments.out)
log(f"written {arguments.out}")
