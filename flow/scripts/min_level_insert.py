import argparse
import json
import math
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="start database")
parser.add_argument("--cones", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--removed", required=True, help="list of the swept cells")
parser.add_argument("--patch", required=True, help="netlist of the patch module")
parser.add_argument("--bind", required=True, help="patch ports and the pins they take or drive")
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


def function_class(master):
    match = re.match(r"^(.*?)x(p?\d)", master.getName())
    return match.group(1) if match else master.getName()


def is_buffer(inst):
    return function_class(inst.getMaster()) in ("BUF", "HB1", "HB2", "HB3", "HB4")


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


def root(net):
    """The net that a chain of data buffers starts from."""
    while True:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        upstream = source.getInst().findITerm("A").getNet()
        if upstream is None:
            return net
        net = upstream


def unloaded(inst):
    output = output_iterm(inst)
    if output is None:
        return False
    net = output.getNet()
    return net is None or (not any(iterm.isInputSignal() for iterm in net.getITerms())
                           and net.getBTermCount() == 0)


# START STATE
# Every instance's place and status, so that only the new cells move.
start_status = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}
start_location = {inst.getName(): inst.getLocation() for inst in block.getInsts()}
dead_at_start = {inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE" and unloaded(inst)}

# STRUCTURAL MATCH
# A cone cell whose function and input nets, seen through data buffers, equal those of a cell
# already in the block is not copied: its output net serves instead.
signatures = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or master.isSequential() or is_buffer(inst):
        continue
    output = output_iterm(inst)
    if output is None or output.getNet() is None:
        continue
    inputs = []
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            if iterm.getNet() is None:
                break
            inputs.append((iterm.getMTerm().getName(), root(iterm.getNet()).getId()))
    else:
        key = (function_class(master), tuple(sorted(inputs)))
        signatures.setdefault(key, output.getNet())

# BOUNDARY
mapped = {}
for name, source in cones["boundary"].items():
    if "port" in source:
        bterm = block.findBTerm(source["port"])
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"no net on port {source['port']}")
        net = bterm.getNet()
        # input buffers stand between a port and its logic
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and is_buffer(loads[0].getInst()):
            net = output_iterm(loads[0].getInst()).getNet()
        mapped[name] = net
        continue
    inst = block.findInst(source["inst"])
    if inst is None:
        sys.exit(f"boundary register {source['inst']} is not in the block")
    iterm = inst.findITerm(source["pin"])
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"eco_ml_{inst.getId()}_{source['pin']}")
        iterm.connect(net)
    mapped[name] = iterm.getNet()

# CONE CELLS IN ORDER
cells = {cell["name"]: cell for cell in cones["cells"]}
drivers = {}
for cell in cones["cells"]:
    master = database.findMaster(cell["master"])
    if master is None:
        sys.exit(f"no master {cell['master']}")
    for pin, net in cell["pins"].items():
        mterm = master.findMTerm(pin)
        if mterm.getIoType() == "OUTPUT":
            drivers[net] = cell["name"]

order = []
state = {}


def visit(name):
    if state.get(name) == "done":
        return
    if state.get(name) == "open":
        sys.exit(f"combinational loop at {name}")
    state[name] = "open"
    cell = cells[name]
    if not cell["register"]:
        master = database.findMaster(cell["master"])
        for pin, net in cell["pins"].items():
            if master.findMTerm(pin).getIoType() == "INPUT" and net in drivers:
                visit(drivers[net])
    state[name] = "done"
    order.append(name)


for name in sorted(cells):
    if not cells[name]["register"]:
        visit(name)

# New registers come first: their outputs are new nets that the cones read.
created = []
counts = defaultdict(int)
for cell in cones["cells"]:
    if not cell["register"]:
        continue
    plain = database.findMaster(cell["master"])
    twin = re.sub(r"^DFF([HL])QN", r"SDF\1", cell["master"])
    master = database.findMaster(twin)
    if master is None:
        sys.exit(f"no scan flop for {cell['master']}")
    inst = odb.dbInst_create(block, master, cell["name"])
    created.append(inst)
    net = odb.dbNet_create(block, f"eco_ml_net_{len(created)}")
    inst.findITerm("QN").connect(net)
    mapped[cell["pins"]["QN"]] = net
    counts["registers"] += 1

new_cells = {}
for name in order:
    cell = cells[name]
    if cell["register"]:
        continue
    master = database.findMaster(cell["master"])
    inputs = {pin: net for pin, net in cell["pins"].items() if master.findMTerm(pin).getIoType() == "INPUT"}
    outputs = {pin: net for pin, net in cell["pins"].items() if master.findMTerm(pin).getIoType() == "OUTPUT"}
    missing = [net for net in inputs.values() if net not in mapped]
    if missing:
        sys.exit(f"{name}: inputs not mapped {missing}")
    key = (function_class(master), tuple(sorted((pin, root(mapped[net]).getId()) for pin, net in inputs.items())))
    if key in signatures and len(outputs) == 1:
        (output,) = outputs.values()
        mapped[output] = signatures[key]
        counts["matched"] += 1
        continue
    inst = odb.dbInst_create(block, master, f"eco_ml_{name.strip('_')}")
    created.append(inst)
    new_cells[name] = inst
    for pin, net in inputs.items():
        inst.findITerm(pin).connect(mapped[net])
    for pin, net in outputs.items():
        new_net = odb.dbNet_create(block, f"eco_ml_net_{len(created)}_{pin}")
        inst.findITerm(pin).connect(new_net)
        mapped[net] = new_net
        signatures.setdefault((key[0], key[1]), new_net)
    counts["copied"] += 1

# NEW REGISTER INPUTS
rewired = []
for name, d_net in sorted(cones["targets"].items()):
    inst = block.findInst(name)
    inst.findITerm("D").connect(mapped[d_net])
    rewired.append(name)
log(f"cones: {counts['registers']} new registers, {counts['copied']} cells copied, "
    f"{counts['matched']} matched in the block")

# PATCH
# The registers whose next state changed keep their release 1.1 cones. The patch module takes
# that next state and gives the new one, so only the difference is added.
text = open(arguments.patch).read()
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for port in names.split(","):
        port = port.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports.update({f"{port}[{bit}]": direction for bit in range(low, high + 1)})
        else:
            ports[port] = direction


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst


binding = {}
for line in open(arguments.bind):
    line = line.split("#")[0].strip()
    if not line:
        continue
    port, pin = line.split()
    bits = [port.replace("[*]", f"[{bit}]") for bit in range(64)] if "[*]" in port else [port]
    for bit, name in zip(range(64), bits):
        if name not in ports:
            if "[*]" in port and bit > 0:
                break
            sys.exit(f"patch has no port {name}")
        inst_name, pin_name = pin.replace("[*]", f"[{bit}]").rsplit("/", 1)
        inst = find_inst(inst_name)
        if inst is None or inst.findITerm(pin_name) is None:
            sys.exit(f"no pin {inst_name}/{pin_name} for patch port {name}")
        binding[name] = inst.findITerm(pin_name)
unbound = sorted(set(ports) - set(binding))
if unbound:
    sys.exit(f"patch ports without a pin: {unbound[:5]}")

patch_nets = {}
for name, direction in ports.items():
    if direction == "input":
        iterm = binding[name]
        if iterm.getNet() is None:
            net = odb.dbNet_create(block, f"eco_ml_patch_in_{len(patch_nets)}")
            iterm.connect(net)
        patch_nets[name] = iterm.getNet()
aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
patch_cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
patch_count = 0
pending = list(patch_cells)
while pending:
    progress = []
    for master_name, name, body in pending:
        master = database.findMaster(master_name)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        inputs = {pin: net.strip() for pin, net in pins.items() if master.findMTerm(pin).getIoType() == "INPUT"}
        outputs = {pin: net.strip() for pin, net in pins.items() if master.findMTerm(pin).getIoType() == "OUTPUT"}
        resolved = {pin: aliases.get(net, net) for pin, net in inputs.items()}
        if any(net not in patch_nets for net in resolved.values()):
            continue
        progress.append((master_name, name, body))
        inst = odb.dbInst_create(block, master, f"eco_ml_patch_{name.strip(chr(92)).strip('_')}")
        created.append(inst)
        for pin, net in resolved.items():
            inst.findITerm(pin).connect(patch_nets[net])
        for pin, net in outputs.items():
            new_net = odb.dbNet_create(block, f"eco_ml_patch_net_{len(created)}_{pin}")
            inst.findITerm(pin).connect(new_net)
            patch_nets[net] = new_net
        patch_count += 1
    if not progress:
        sys.exit(f"patch cells with unresolved inputs: {[name for _, name, _ in pending][:5]}")
    pending = [cell for cell in pending if cell not in progress]
for name, direction in ports.items():
    if direction != "output":
        continue
    source = aliases.get(name, name)
    source = aliases.get(source, source)
    if source not in patch_nets:
        sys.exit(f"patch output {name} has no driver")
    iterm = binding[name]
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(patch_nets[source])
    rewired.append(iterm.getInst().getName())
log(f"patch: {patch_count} cells")
log(f"register inputs rewired: {len(rewired)}")

# SWEEP
changed_nets = set()
# Cells left driving nothing are removed, back through their cones.
removed = []
while True:
    dead = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.isSequential():
            continue
        if unloaded(inst) and inst.getName() not in dead_at_start:
            dead.append(inst)
    if not dead:
        break
    for inst in dead:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                changed_nets.add(iterm.getNet().getName())
        removed.append((inst.getName(), inst.getMaster().getName()))
        output = output_iterm(inst)
        net = output.getNet() if output is not None else None
        odb.dbInst_destroy(inst)
        if net is not None and net.getITermCount() == 0 and net.getBTermCount() == 0:
            changed_nets.discard(net.getName())
            odb.dbNet_destroy(net)
log(f"swept: {len(removed)} cells")

with open(arguments.removed, "w") as handle:
    for name, master in removed:
        handle.write(f"{name} {master}\n")

design.writeDb(arguments.out)
log(f"written {arguments.out}")
