import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
HALO = 2.0
MIN_CHANNEL = 15.0
MIN_ROW = 14.0
TAP_REACH = 30.0
REPEATER_SPACING = 40.0
REPEATER_FREE = 0.5
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_"
HOLD_STRIP = 1.08
TOP_LAYER = "M7"
MACRO_GAP = 0.96

# Macro columns from west to east, each from the north edge down, with the side its pins face.
COLUMNS = [
    ("east", ["u_estimator/u_dmrs_store/u_sram0/u_macro", "u_estimator/u_dmrs_store/u_sram1/u_macro"]),
    ("west", ["u_estimator/u_offset_table/u_sram/u_macro", "u_estimator/u_dmrs_store/u_sram2/u_macro"]),
    ("east", ["u_bank0/u_sram0/u_macro", "u_bank0/u_sram1/u_macro"]),
    ("west", ["u_bank0/u_sram2/u_macro", "u_bank0/u_sram3/u_macro"]),
    ("east", ["u_bank1/u_sram0/u_macro", "u_bank1/u_sram1/u_macro"]),
    ("west", ["u_bank1/u_sram2/u_macro", "u_bank1/u_sram3/u_macro"]),
]
MASTERS = {"u_estimator/u_offset_table/u_sram/u_macro": "fakeram7_128x64"}
ZONES = ["estimator channel", "bank 0 channel", "reader band", "bank 1 channel"]

PIN_EDGES = {
    "west": ["bin_*", "ls_*"],
    "east": ["out_*"],
    "north": ["desc_*", "ring_*"],
    "south": ["scan_*", "test_mode", "core_clk", "core_rst_n"],
}
CORNER_PINS = ["core_clk", "core_rst_n"]
CORNER_REACH = 10.0

CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
REPORTS = "build/flow/reports/asap7/foc/base"
# On the tree of release 1.0 the leaf order put 10,929 of 11,471 shift paths (95%) on a shared
# leaf driver, against 68% for the order by location. The bar leaves room for a changed tree.
SHARED_LEAF = 90.0

results = []


def check(name, passed, detail=""):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def normalized(name):
    return name.replace("\\", "").replace("/", ".")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_chain_report(path):
    chains, unparsed = {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) < 2 or not fields[1].isdigit() or int(fields[0]) in chains:
            unparsed.append(f"line {number}")
            continue
        ends = (fields[-3], fields[-1]) if len(fields) >= 5 and fields[-2] == "/" else None
        chains[int(fields[0])] = (int(fields[1]), ends)
    return chains, unparsed


def scan_loads(net):
    # Data buffers and hold delay cells are followed to the SI pins and scan outputs behind them.
    # Clock tree buffers (clk*) share the BUF masters and are left out.
    inputs, outputs, nets = [], [], [net]
    while nets:
        net = nets.pop()
        outputs += [bterm.getName() for bterm in net.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            if term.getMTerm().getName() == "SI" and master.isSequential():
                inputs.append(term)
            elif re.match(r"(BUF|HB)", master.getName()) and not inst.getName().startswith("clk"):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return inputs, outputs


def trace_chain(block, index):
    flops, seen = [], set()
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while net is not None:
        inputs, outputs = scan_loads(net)
        found = [term.getInst().getName() for term in inputs] + outputs
        if not found:
            return flops, f"{net.getName()} reaches no SI pin and no scan_out"
        if len(found) > 1:
            return flops, f"{net.getName()} reaches {len(found)} scan loads ({', '.join(found[:3])})"
        if outputs:
            return flops, None if outputs[0] == f"scan_out[{index}]" else f"ends on {outputs[0]}"
        flop = inputs[0].getInst()
        if flop.getId() in seen:
            return flops, f"loops back to {flop.getName()}"
        seen.add(flop.getId())
        flops.append(flop)
        output = flop.findITerm("QN")
        net = output.getNet() if output else None
    return flops, f"no QN net after {flops[-1].getName()}" if flops else f"scan_in[{index}] unconnected"


def clock_port(net, ports):
    # Clock buffers are followed through their one input and clock gates through CLK, as the
    # stitch does.
    name = net.getName()
    if name not in ports:
        port = next((bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        driver = net.getFirstOutput()
        if port is None and driver is not None:
            inst = driver.getInst()
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
            if inst.getMaster().getName().startswith("ICG"):
                inputs = [inst.findITerm("CLK")]
            if len(inputs) == 1 and inputs[0].getNet():
                port = clock_port(inputs[0].getNet(), ports)
        ports[name] = port
    return ports[name]


def leaf_driver(flop):
    driver = flop.findITerm("CLK").getNet().getFirstOutput()
    return driver.getInst().getName() if driver else "port"


def check_chains(path, report_path):
    missing = [name for name in (path, report_path) if not os.path.exists(name)]
    check("chain database and report present", not missing, ", ".join(missing))
    if missing:
        return
    report, unparsed = read_chain_report(report_path)
    check(f"every chain line of {os.path.basename(report_path)} parsed", bool(report) and not unparsed,
          ", ".join(unparsed[:5]) if unparsed else f"{len(report)} chains listed")
    _, block = load(path)

    # CHAIN PORTS
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    outputs = sum(1 for index in range(count) if block.findBTerm(f"scan_out[{index}]") is not None)
    check(f"{len(CHAIN_CLOCKS)} chains from scan_in to scan_out", count == outputs == len(CHAIN_CLOCKS),
          f"{count} scan_in, {outputs} scan_out")
    check(f"report lists chains 0 to {len(CHAIN_CLOCKS) - 1}", sorted(report) == list(range(len(CHAIN_CLOCKS))),
          ", ".join(str(index) for index in sorted(report)))

    # TRACE
    ports, chains = {}, []
    pairs, shared = 0, 0
    for index in range(count):
        flops, error = trace_chain(block, index)
        nets = [flop.findITerm("CLK").getNet() for flop in flops]
        clocks = sorted({clock_port(net, ports) if net else None for net in nets}, key=str)
        leaves = [leaf_driver(flop) if net else None for flop, net in zip(flops, nets)]
        on_leaf = sum(1 for first, second in zip(leaves, leaves[1:]) if first is not None and first == second)
        pairs += max(len(flops) - 1, 0)
        shared += on_leaf
        chains.append((index, flops, clocks))
        check(f"chain {index} traced to scan_out[{index}]", error is None,
              error or f"{len(flops)} flops on {', '.join(map(str, clocks))}, "
              f"{on_leaf} of {len(flops) - 1} shift paths on a shared leaf")

    # CHAIN CONTENTS
    wrong_master = [f"{flop.getName()} ({flop.getMaster().getName()})" for _, flops, _ in chains for flop in flops
                    if not flop.getMaster().getName().startswith("SDFH")]
    check("every chained flop an SDFH scan flop", not wrong_master, ", ".join(wrong_master[:5]))
    wrong_clock = [f"chain {index} on {', '.join(map(str, clocks))}" for index, _, clocks in chains
                   if index >= len(CHAIN_CLOCKS) or clocks != [CHAIN_CLOCKS[index]]]
    check("chains 0 to 6 on core_clk alone, chain 7 on ring_clk alone", not wrong_clock, ", ".join(wrong_clock))
    lengths = [f"chain {index} {len(flops)} against {report[index][0] if index in report else 'none'}"
               for index, flops, _ in chains if index not in report or report[index][0] != len(flops)]
    check(f"chain lengths as in {os.path.basename(report_path)}", not lengths, ", ".join(lengths))
    ends = [f"chain {index}" for index, flops, _ in chains if flops and index in report and report[index][1]
            and report[index][1] != (flops[0].getName(), flops[-1].getName())]
    check("first and last flops as in the report", not ends, ", ".join(ends))
    synchronizer = [flops[-1].getName() for _, flops, _ in chains if flops and "first_stage" in flops[-1].getName()]
    check("no chain ends on a first synchronizer stage", not synchronizer, ", ".join(synchronizer))

    # COVERAGE
    chained = [flop.getName() for _, flops, _ in chains for flop in flops]
    scan = {inst.getName() for inst in block.getInsts()
            if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("SDF")}
    twice = len(chained) - len(set(chained))
    left = sorted(scan - set(chained))
    check("every scan flop on exactly one chain", not twice and not left,
          f"{len(left)} off every chain ({', '.join(left[:3])}), {twice} on two" if twice or left
          else f"{len(scan)} scan flops")

    # SHARED LEAF
    share = 100 * shared / pairs if pairs else 0.0
    check(f"at least {SHARED_LEAF:.0f}% of shift paths on a shared leaf driver", share >= SHARED_LEAF,
          f"{shared} of {pairs}, {share:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database, e.g. 3_3_place_gp.odb")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside it)")
    parser.add_argument("--config", default="flow/config.mk", help="ORFS configuration for MAX_ROUTING_LAYER")
    parser.add_argument("--flow-dir", default="flow", help="folder of the flow hooks")
    parser.add_argument("--chains", help="database with stitched chains, e.g. 7_eco.odb")
    parser.add_argument("--chains-report", help=f"chain report (default: {REPORTS}/scan_chains.rpt)")
    arguments = parser.parse_args()
    if arguments.chains_report and not arguments.chains:
        parser.error("--chains-report needs --chains")
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.odb), "2_floorplan.odb")

    database, block = load(arguments.odb)
    unit = block.getDbUnitsPerMicron()
    tech = database.getTech()

    def box(shape):
        return (shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit)

    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    iterations = os.path.join(os.path.dirname(arguments.odb), "iterations")
    if os.path.exists(iterations):
        print(f"ITERATIONS {open(iterations).read().strip()}")

    # UTILIZATION AT FLOORPLAN
    _, floorplan = load(floorplan_path)
    floorplan_core = box(floorplan.getCoreArea())
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan.getInsts()) / unit ** 2
    utilization = 100 * used / ((floorplan_core[2] - floorplan_core[0]) * (floorplan_core[3] - floorplan_core[1]))
    check("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of a {floorplan_core[2] - floorplan_core[0]:.2f} x "
          f"{floorplan_core[3] - floorplan_core[1]:.2f} um core")

    # MACROS
    macros = {normalized(inst.getName()): inst for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK"}
    m4_tracks = set(block.findTrackGrid(tech.findLayer("M4")).getGridY())
    columns = []
    for facing, paths in COLUMNS:
        column = []
        for path in paths:
            inst = macros.get(normalized(path))
            master = MASTERS.get(path, "fakeram_256x128")
            if inst is None or inst.getMaster().getName() != master:
                check(f"macro {path}", False, f"no {master} there")
                continue
            column.append((path, inst, box(inst.getBBox())))
        columns.append((facing, column))
    found = [entry for _, column in columns for entry in column]
    check("twelve macros found by path and master", len(found) == 12 and len(macros) == 12,
          f"{len(found)} of {len(macros)}")

    for path, inst, outline in found:
        inside = (outline[0] >= core[0] and outline[1] >= core[1] and outline[2] <= core[2] and outline[3] <= core[3])
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED")
        pins = [term for term in inst.getITerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
        off_track = [term.getMTerm().getName() for term in pins
                     if (term.getBBox().yMin() + term.getBBox().yMax()) // 2 not in m4_tracks]
        check(f"{path} inside the core, fixed, pins on M4 tracks", inside and fixed and not off_track,
              f"{inst.getOrient()} at ({outline[0]:.3f}, {outline[1]:.3f}), status {inst.getPlacementStatus()}"
              + (f", {len(off_track)} pins off track" if off_track else ""))
    for first_index, (first_path, _, first) in enumerate(found):
        for second_path, _, second in found[first_index + 1:]:
            if overlap(first, second) > 0:
                check(f"{first_path} clear of {second_path}", False)

    # COLUMNS AND ORIENTATION
    for facing, column in columns:
        if not column:
            continue
        top = column[0][2][3]
        gaps = [upper[2][1] - lower[2][3] for upper, lower in zip(column, column[1:])]
        stacked = all(abs(gap - MACRO_GAP) < 1e-6 for gap in gaps) and \
            all(abs(upper[2][0] - lower[2][0]) < 1e-6 for upper, lower in zip(column, column[1:]))
        check(f"column {column[0][0]} flush north, {MACRO_GAP} um between its macros",
              abs(top - core[3]) < 1e-6 and stacked,
              f"top {top:.3f}, core top {core[3]:.3f}, gaps " + ", ".join(f"{gap:.3f}" for gap in gaps))
        for path, inst, outline in column:
            pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
            west = all(pin.xMin() / unit <= outline[0] + 1e-6 for pin in pins)
            east = all(pin.xMax() / unit >= outline[2] - 1e-6 for pin in pins)
            side = "west" if west else "east" if east else "mixed"
            upright = inst.getOrient() in ("R0", "MY")
            check(f"{path} pins face {facing}", side == facing and upright, f"pins {side}, {inst.getOrient()}")

    # CHANNELS
    edges = [(min(entry[2][0] for entry in column), max(entry[2][2] for entry in column))
             for _, column in columns if column]
    zones = []
    if len(edges) == 6:
        for name, (west_index, east_index) in zip(ZONES, [(0, 1), (2, 3), (3, 4), (4, 5)]):
            west, east = edges[west_index][1], edges[east_index][0]
            zones.append((name, west, east))
            check(f"{name} width", east - west >= MIN_CHANNEL, f"{east - west:.3f} um")
        check("estimator pair backs against bank 0", edges[2][0] - edges[1][1] < 0.1,
              f"{edges[2][0] - edges[1][1]:.3f} um")

    # HALO AND ROWS
    bloated = [(outline[0] - HALO, outline[1] - HALO, outline[2] + HALO, outline[3] + HALO)
               for _, _, outline in found]
    cells = [(inst, box(inst.getBBox())) for inst in block.getInsts()
             if inst.getMaster().getType() != "BLOCK" and inst.isPlaced()]
    site = block.getRows()[0].getSite()
    origin = block.getRows()[0].getOrigin()
    placeable = sum(1 for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK")
    legal = len(cells) == placeable and all(
        (inst.getLocation()[0] - origin[0]) % site.getWidth() == 0
        and (inst.getLocation()[1] - origin[1]) % site.getHeight() == 0 for inst, _ in cells)
    if legal:
        intruders = [inst.getName() for inst, outline in cells
                     if any(overlap(outline, keep) > 1e-9 for keep in bloated)]
        check(f"no cell within {HALO} um of a macro", not intruders, ", ".join(intruders[:5]))
    else:
        print(f"SKIP no cell within {HALO} um of a macro: cells not legalized yet, the rows stand for it")
    rows = [box(row.getBBox()) for row in block.getRows()]
    short = [row for row in rows if row[2] - row[0] < MIN_ROW]
    check(f"no row shorter than {MIN_ROW} um", not short, f"{len(short)} rows" if short else f"{len(rows)} rows")
    covered = [row for row in rows if any(overlap(row, keep) > 1e-9 for keep in bloated)]
    check("no row inside a macro halo", not covered, f"{len(covered)} rows" if covered else "")

    # TAPS
    # Conservative: a cell must reach a tap within its own row.
    taps = {}
    for inst, outline in cells:
        if inst.getMaster().getType() == "CORE_WELLTAP":
            taps.setdefault(round(outline[1], 3), []).append((outline[0] + outline[2]) / 2)
    worst = 0.0
    for row in rows:
        positions = sorted(x for x in taps.get(round(row[1], 3), []) if row[0] - 1e-6 <= x <= row[2] + 1e-6)
        if not positions:
            worst = float("inf")
            continue
        gaps = [positions[0] - row[0], row[2] - positions[-1]] + [(b - a) / 2 for a, b in zip(positions, positions[1:])]
        worst = max(worst, max(gaps))
    check(f"every site within {TAP_REACH} um of a tap in its row", worst <= TAP_REACH, f"worst {worst:.1f} um")

    # CLOCK TRUNK REPEATER SITES
    soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    reserved = []
    for name, west, east in zones:
        inside = [area for area in soft if area[0] >= west - 1e-6 and area[2] <= east + 1e-6
                  and area[2] - area[0] > 2 * HOLD_STRIP]
        if not inside:
            check(f"repeater sites in the {name}", False, "no reserved area")
            continue
        area = inside[0]
        taken = sum(overlap(outline, area) for _, outline in cells)
        free = 1 - taken / ((area[2] - area[0]) * (area[3] - area[1]))
        reserved.append(area)
        check(f"repeater sites in the {name}", free >= REPEATER_FREE,
              f"{area[2] - area[0]:.1f} x {area[3] - area[1]:.1f} um at y {area[1]:.1f}, {100 * free:.0f}% free")
    spacing = [second[0] - first[2] for first, second in zip(reserved, reserved[1:])]
    check(f"repeater sites at most {REPEATER_SPACING} um apart", spacing and max(spacing) <= REPEATER_SPACING,
          ", ".join(f"{gap:.1f}" for gap in spacing))

    # HOLD BUFFER ROOM
    buffer_master = next((master for lib in database.getLibs() for master in lib.getMasters()
                          if master.getName().startswith(HOLD_BUFFER)), None)
    buffer_area = buffer_master.getWidth() * buffer_master.getHeight() / unit ** 2
    for facing, column in columns:
        if not column:
            continue
        inputs = sum(1 for _, inst, _ in column for term in inst.getITerms()
                     if term.getSigType() in ("SIGNAL", "CLOCK") and term.getMTerm().getIoType() == "INPUT")
        bottom = min(entry[2][1] for entry in column)
        edge = column[0][2][0] - HALO if facing == "west" else column[0][2][2] + HALO
        strip = (edge - HOLD_STRIP, bottom, edge, core[3]) if facing == "west" else (edge, bottom, edge + HOLD_STRIP, core[3])
        taken = sum(overlap(outline, strip) for _, outline in cells)
        free = (strip[2] - strip[0]) * (strip[3] - strip[1]) - taken
        need = HOLD_BUFFERS_PER_INPUT * inputs * buffer_area
        check(f"hold buffer room beside {column[0][0]}", free >= need, f"{free:.0f} um2 free, {need:.0f} um2 needed")

    # PINS
    wanted = {}
    for edge, patterns in PIN_EDGES.items():
        for bterm in block.getBTerms():
            if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns):
                wanted[bterm.getName()] = edge
    misplaced = []
    signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal_terms:
        edge = wanted.get(bterm.getName())
        shapes = [box(shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        touches = {
            "west": any(abs(shape[0] - die[0]) < 1e-6 for shape in shapes),
            "east": any(abs(shape[2] - die[2]) < 1e-6 for shape in shapes),
            "south": any(abs(shape[1] - die[1]) < 1e-6 for shape in shapes),
            "north": any(abs(shape[3] - die[3]) < 1e-6 for shape in shapes),
        }
        fixed = all(pin.getPlacementStatus() in ("FIXED", "LOCKED", "FIRM") for pin in bterm.getBPins())
        if edge is None or not shapes or not touches[edge] or not fixed:
            misplaced.append(f"{bterm.getName()} (planned {edge})")
        elif bterm.getName() in CORNER_PINS:
            corner_distance = min(shape[0] - core[0] for shape in shapes)
            if corner_distance > CORNER_REACH:
                misplaced.append(f"{bterm.getName()} {corner_distance:.1f} um from the south-west corner")
    check("every pin fixed on its planned edge", not misplaced,
          ", ".join(misplaced[:8]) if misplaced else f"{len(signal_terms)} pins")

    # SCAN
    scan_enable = block.findBTerm("scan_en").getNet()

    def source_of(net):
        # Follows the net back through buffers and delay cells to the net that a port or a logic
        # cell drives.
        while net is not None:
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers or not re.match(r"(BUFx|HB\d)", drivers[0].getInst().getMaster().getName()):
                return net
            inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
            net = inputs[0].getNet()
        return net

    plain, scan, off_enable, kept = [], 0, [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() != "CORE" or not master.isSequential() or name.startswith("ICG"):
            continue
        if name.startswith("DFFASRHQN"):
            kept += 1
        elif name.startswith("SDF"):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            if enable is None or source_of(enable).getId() != scan_enable.getId():
                off_enable.append(inst.getName())
        else:
            plain.append(f"{inst.getName()} ({name})")
    check("every functional flop a scan flop", not plain and scan > 0,
          ", ".join(plain[:5]) if plain else f"{scan} scan flops, {kept} reset synchronizer flops kept")
    check("every scan flop's SE on scan_en", not off_enable, ", ".join(off_enable[:5]))

    # SCAN ORDER IN THE FLOW
    def first_line(name, pattern):
        path = os.path.join(arguments.flow_dir, name)
        if not os.path.exists(path):
            return None
        return next((number for number, line in enumerate(open(path), 1)
                     if not line.lstrip().startswith("#") and re.search(pattern, line)), None)

    place_hook = os.path.join(arguments.flow_dir, "post_detail_place.tcl")
    stitch = first_line("post_detail_place.tcl", r"\bsource\b.*scan_stitch\.tcl")
    check("post_detail_place.tcl stitches the chains", stitch is not None,
          f"scan_stitch.tcl at line {stitch}" if stitch else f"no source of scan_stitch.tcl in {place_hook}")
    tree_hook = os.path.join(arguments.flow_dir, "post_cts.tcl")
    leaf_order = first_line("post_cts.tcl", r"\bsource\b.*scan_leaf_order\.tcl")
    repair = first_line("post_cts.tcl", r"\brepair_timing")
    hold = first_line("post_cts.tcl", r"hold_repair\.tcl")
    check("post_cts.tcl orders the chains by leaf before timing and hold repair",
          leaf_order is not None and all(leaf_order < line for line in (repair, hold) if line is not None),
          f"scan_leaf_order.tcl at line {leaf_order}, repair_timing at {repair}, hold_repair.tcl at {hold}"
          if leaf_order else f"no source of scan_leaf_order.tcl in {tree_hook}")

    # ROUTING LAYERS
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = [layer.getName() for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level]
    check(f"no routing layer above {TOP_LAYER} in the technology", not above, ", ".join(above))
    shapes_above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = [shape.getTechVia().getTopLayer()] if shape.isVia() and shape.getTechVia() else [shape.getTechLayer()]
                for layer in layers:
                    if layer is not None and layer.getRoutingLevel() > top_level:
                        shapes_above.add(layer.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    shapes_above.add(shape.getTechLayer().getName())
    check(f"no shape above {TOP_LAYER}", not shapes_above, ", ".join(sorted(shapes_above)))
    setting = os.environ.get("MAX_ROUTING_LAYER")
    if setting is None and os.path.exists(arguments.config):
        for line in open(arguments.config):
            match = re.match(r"\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", line)
            if match:
                setting = match[1]
    check(f"MAX_ROUTING_LAYER is {TOP_LAYER}", setting == TOP_LAYER, f"{setting}")

    # M7 STRAPS
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        straps = sorted({(shape.xMin(), shape.xMax()) for swire in net.getSWires() for shape in swire.getWires()
                         if not shape.isVia() and shape.getTechLayer().getName() == TOP_LAYER
                         and shape.getDY() > shape.getDX()})
        widths = {(right - left) / unit for left, right in straps}
        pitches = [(second[0] - first[0]) / unit for first, second in zip(straps, straps[1:])]
        check(f"{net_name} M7 straps 0.544 um at most 29 um apart",
              bool(straps) and widths == {0.544} and max(pitches, default=0) <= 29.0,
              f"{len(straps)} straps, widths {sorted(widths)}, pitch up to {max(pitches, default=0):.1f} um")

    # CHAINS
    if arguments.chains:
        check_chains(arguments.chains, arguments.chains_report or os.path.join(REPORTS, "scan_chains.rpt"))

    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
