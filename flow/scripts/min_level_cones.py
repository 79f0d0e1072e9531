import argparse
import fnmatch
import json
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--start", required=True, help="database that the cones go into")
parser.add_argument("--changed", nargs="*", default=[], help="registers whose whole cone is copied too")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# START DATABASE
# Registers of the new netlist that the start database lacks are new.
start_db = odb.dbDatabase.create()
odb.read_db(start_db, arguments.start)
start_block = start_db.getChip().getBlock()
start_names = {inst.getName() for inst in start_block.getInsts()}

# NEW NETLIST
tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(arguments.netlist)
design.link("foc")
block = design.getBlock()


def is_register(inst):
    master = inst.getMaster()
    return master.isSequential() or master.getType() != "CORE"


registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
new_registers = [inst for inst in registers
                 if inst.getName() not in start_names and not inst.getName().startswith("_")]
changed = [inst for inst in registers
           if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in arguments.changed)]
unmatched = [pattern for pattern in arguments.changed
             if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for inst in registers)]
if unmatched:
    sys.exit(f"no register matches {unmatched}")

# FAN-IN CONES
# Each register's D cone is followed back through combinational cells to registers, macros and
# ports. A clock pin is not followed: new flops go on a leaf of the same gate.
cone = {}
boundary = {}


def follow(net):
    if net.getName() in boundary or net is None:
        return
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
    if driver is None:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if not ports:
            sys.exit(f"net {net.getName()} has no driver")
        boundary[net.getName()] = {"port": ports[0]}
        return
    inst = driver.getInst()
    if is_register(inst) and inst not in new_registers:
        boundary[net.getName()] = {"inst": inst.getName(), "pin": driver.getMTerm().getName()}
        return
    if inst.getName() in cone:
        return
    cone[inst.getName()] = inst
    if inst.getMaster().isSequential():
        return
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            follow(iterm.getNet())


targets = {}
for inst in new_registers + changed:
    data = inst.findITerm("D")
    if inst in new_registers:
        cone[inst.getName()] = inst
    follow(data.getNet())
    targets[inst.getName()] = data.getNet().getName()

# A new register's output is an input of some cone, or a boundary net of a cone output.
cells = []
for name, inst in sorted(cone.items()):
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
    clock = None
    if inst.getMaster().isSequential():
        clock_net = inst.findITerm("CLK").getNet()
        source = clock_net
        # the gate or port that clocks the register
        driver = [iterm for iterm in clock_net.getITerms() if iterm.isOutputSignal()]
        clock = {"inst": driver[0].getInst().getName()} if driver else \
            {"port": clock_net.getBTerms()[0].getName()}
    cells.append({"name": name, "master": inst.getMaster().getName(), "pins": pins,
                  "register": inst.getMaster().isSequential(), "clock": clock})

# Loads of cone outputs outside the cone: only the changed registers may take them.
outside = []
for name, inst in cone.items():
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            other = load.getInst()
            if load.isInputSignal() and other.getName() not in cone and other not in changed:
                outside.append(f"{iterm.getNet().getName()} -> {other.getName()}/{load.getMTerm().getName()}")

result = {
    "new_registers": sorted(inst.getName() for inst in new_registers),
    "changed_registers": sorted(inst.getName() for inst in changed),
    "targets": targets,
    "cells": cells,
    "boundary": boundary,
    "outside_loads": outside,
}
with open(arguments.out, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)

combinational = sum(1 for cell in cells if not cell["register"])
print(f"cones: {len(new_registers)} new registers, {len(changed)} changed registers, "
      f"{combinational} combinational cells, {len(boundary)} boundary nets, "
      f"{len(outside)} loads outside the cones")
for line in outside[:20]:
    print("  outside:", line)
