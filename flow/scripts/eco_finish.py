import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def-in", required=True)
parser.add_argument("--placed", required=True, help="database whose placement statuses stand")
parser.add_argument("--out", required=True)
parser.add_argument("--verilog", required=True)

arguments = parser.parse_args()

tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_in)
block = design.getBlock()

# DEF has no LOCKED status (the taps come back FIXED, read as FIRM), so every status is taken
# from the placed database.
placed_db = odb.dbDatabase.create()
odb.read_db(placed_db, arguments.placed)
status = {inst.getName(): inst.getPlacementStatus() for inst in placed_db.getChip().getBlock().getInsts()}
restored = 0
for inst in block.getInsts():
    if inst.getName() in status and inst.getPlacementStatus() != status[inst.getName()]:
        inst.setPlacementStatus(status[inst.getName()])
        restored += 1
print(f"statuses restored: {restored}")

# NETLIST
# Cells without signal pins (fill, decap, taps) stay out of the netlist, as in the flow's own.
physical = []
for library in block.getDb().getLibs():
    for master in library.getMasters():
        if not any(mterm.getSigType() in ("SIGNAL", "CLOCK") for mterm in master.getMTerms()):
            physical.append(master.getName())
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {arguments.verilog}")
design.writeDb(arguments.out)
