import argparse
import collections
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

# Spare modules as specified, each with its own tie cells (seven for the gates' 105 inputs, one
# for the flops' 16), one at each of the floorplan's 53 grid points.
SPARE_PREFIX = "spare_"
SPARE_GRID_POINTS = 53
SPARE_GRID_REACH = 20.0
SPARE_GRID_MATCH = 6.0
SPARE_MACRO_HALO = 2.0
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_TIE = "TIELOx1_ASAP7_75t_L"
SPARE_TIE_PIN = "L"
SPARE_TIE_NET = "_net"
SPARE_TIES = 8
SPARE_TIE_FANOUT = 16
SPARE_MIX = {
    SPARE_FLOP: 4,
    "NAND2x1_ASAP7_75t_R": 6, "NAND2x1_ASAP7_75t_SL": 2,
    "NOR2x1_ASAP7_75t_R": 6, "NOR2x1_ASAP7_75t_SL": 2,
    "XOR2x1_ASAP7_75t_R": 3, "XOR2x1_ASAP7_75t_SL": 1,
    "INVx1_ASAP7_75t_R": 6, "INVx1_ASAP7_75t_SL": 2,
    "AOI22x1_ASAP7_75t_R": 3, "AOI22x1_ASAP7_75t_SL": 1,
    "OAI22x1_ASAP7_75t_R": 3, "OAI22x1_ASAP7_75t_SL": 1,
    "AO22x1_ASAP7_75t_R": 3, "AO22x1_ASAP7_75t_SL": 1,
    "BUFx2_ASAP7_75t_L": 1, "BUFx2_ASAP7_75t_R": 1, "BUFx4_ASAP7_75t_L": 1, "BUFx4_ASAP7_75t_R": 1,
    "HB1xp67_ASAP7_75t_L": 1, "HB1xp67_ASAP7_75t_R": 1, "HB2xp67_ASAP7_75t_L": 1, "HB2xp67_ASAP7_75t_R": 1,
    "BUFx4_ASAP7_75t_SL": 1,
}
SPARE_LOGIC = ("NAND2", "NOR2", "XOR2", "INV", "AOI22", "OAI22", "AO22")
SPARE_REACH = 25.0
SPARE_REACH_FLOPS = 4
SPARE_REACH_GATES = 40
SPARE_LEAF_REACH = 10.0
CLOCK_PORTS = ["core_clk", "ring_clk"]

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


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def make_setting(path, name):
    value = None
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=(.*)", line)
        if match:
            value = match[1].split("#")[0].strip()
    return value


def check_spare_settings(path):
    name = f"spare settings of {os.path.basename(path)} as specified"
    if not os.path.exists(path):
        check(name, False, f"no {path}")
        return
    wanted = {"FOC_SPARE_PREFIX": SPARE_PREFIX, "FOC_SPARE_FLOP": SPARE_FLOP, "FOC_SPARE_TIE": SPARE_TIE,
              "FOC_SPARE_TIE_FANOUT": str(SPARE_TIE_FANOUT)}
    wrong = [f"{setting} {make_setting(path, setting)}" for setting, value in wanted.items()
             if make_setting(path, setting) != value]
    mix = collections.Counter()
    for item in (make_setting(path, "FOC_SPARE_MODULE") or "").split():
        master, _, count = item.partition(":")
        if count.isdigit():
            mix[master] += int(count)
        else:
            wrong.append(f"FOC_SPARE_MODULE item {item} unparsed")
    wrong += [f"FOC_SPARE_MODULE {master} {mix[master]} against {SPARE_MIX.get(master, 0)}"
              for master in sorted(set(mix) | set(SPARE_MIX)) if mix[master] != SPARE_MIX.get(master, 0)]
    check(name, not wrong, "; ".join(wrong[:6]) if wrong
          else f"prefix {SPARE_PREFIX}, {sum(mix.values())} cells of {len(mix)} masters and their tie cells per module")


def clock_nets(block):
    # Nets from the clock ports down through clock buffers, inverters and clock gates.
    found, nets = set(), [block.findBTerm(name).getNet() for name in CLOCK_PORTS if block.findBTerm(name)]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in found:
            continue
        found.add(net.getId())
        for term in net.getITerms():
            if term.getMTerm().getIoType() != "INPUT":
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith("ICG") and term.getMTerm().getName() == "CLK":
                nets.append(term.getInst().findITerm("GCLK").getNet())
            elif re.match(r"(BUF|HB|INV|CKINV|CLKBUF)", master):
                nets += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
    return found


def buckets(points, size):
    grid = {}
    for point in points:
        grid.setdefault((int(point[0] // size), int(point[1] // size)), []).append(point)
    return grid


def near(grid, size, x, y, reach):
    column, row = int(x // size), int(y // size)
    return [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in grid.get((column + dx, row + dy), ())
            if (point[0] - x) ** 2 + (point[1] - y) ** 2 <= reach * reach]


def spare_grid(block):
    # The grid of the flow's spare script: bands between the macros' y edges, split into the x
    # spans that no macro and halo covers, spans of one x extent merged upwards, and in each area
    # the fewest columns times rows whose half cell diagonal is within the grid reach.
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    west, south, east, north = (core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            macros.append((box.xMin() / unit - SPARE_MACRO_HALO, box.yMin() / unit - SPARE_MACRO_HALO,
                           box.xMax() / unit + SPARE_MACRO_HALO, box.yMax() / unit + SPARE_MACRO_HALO))
    edges = sorted({south, north} | {y for macro in macros for y in (macro[1], macro[3]) if south < y < north})
    areas, open_areas = [], []
    for bottom, top in zip(edges, edges[1:]):
        middle = (bottom + top) / 2
        spans, x = [], west
        for left, right in sorted((m[0], m[2]) for m in macros if m[1] < middle < m[3]):
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < east:
            spans.append((x, east))
        extended = {span: start for span, start, _ in open_areas}
        following = [(span, extended.get(span, bottom), top) for span in spans]
        areas += [area for area in open_areas if area[0] not in spans]
        open_areas = following
    points = []
    for (left, right), bottom, top in sorted(areas + open_areas, key=lambda area: (area[1], area[0][0])):
        width, height = right - left, top - bottom
        if width < 2.0 or height < 2.0:
            continue
        best = None
        for columns in range(1, 65):
            half = width / (2.0 * columns)
            if half >= SPARE_GRID_REACH:
                continue
            rows = int(-(-height // (2.0 * (SPARE_GRID_REACH ** 2 - half ** 2) ** 0.5)))
            rows = max(rows, 1)
            if best is None or columns * rows < best[0] * best[1]:
                best = (columns, rows)
        columns, rows = best
        points += [(left + (column + 0.5) * width / columns, bottom + (row + 0.5) * height / rows)
                   for row in range(rows) for column in range(columns)]
    return points


def check_spares(block, where=""):
    unit = block.getDbUnitsPerMicron()

    def centre(shape):
        return ((shape.xMin() + shape.xMax()) / 2 / unit, (shape.yMin() + shape.yMax()) / 2 / unit)

    spares = [inst for inst in block.getInsts() if is_spare(inst)]
    none = f"no cell named {SPARE_PREFIX}*"
    modules = collections.defaultdict(list)
    for inst in spares:
        match = re.match(rf"({SPARE_PREFIX}\d+)_", inst.getName())
        modules[match[1] if match else inst.getName()].append(inst)
    flops, ties, gates = [], [], []
    for inst in spares:
        if inst.getMaster().isSequential() and inst.findITerm("CLK") is not None:
            flops.append(inst)
        elif inst.getMaster().getName() == SPARE_TIE:
            ties.append(inst)
        else:
            gates.append(inst)

    # GRID
    # Each module's centre is the mean of its gates' centres, since its flops may stand apart.
    registers = [centre(inst.getBBox()) for inst in block.getInsts()
                 if inst.getMaster().isSequential() and inst.getMaster().getType() == "CORE" and not is_spare(inst)]
    points = spare_grid(block)

    def nearest_register(point):
        return min((((x - point[0]) ** 2 + (y - point[1]) ** 2) ** 0.5 for x, y in registers), default=1e9)

    gate_names = {inst.getName() for inst in gates}
    module_centres = {}
    for name, insts in modules.items():
        cells = [centre(inst.getBBox()) for inst in insts if inst.getName() in gate_names]
        if cells:
            module_centres[name] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
    grid_faults, served = [], 0
    for point in points:
        at_point = [name for name, (x, y) in module_centres.items()
                    if ((x - point[0]) ** 2 + (y - point[1]) ** 2) ** 0.5 <= SPARE_GRID_MATCH]
        if at_point:
            served += 1
        else:
            grid_faults.append(f"no module at {point[0]:.1f} {point[1]:.1f}, register {nearest_register(point):.1f} um away")
    stray = [name for name, (x, y) in module_centres.items()
             if all(((x - px) ** 2 + (y - py) ** 2) ** 0.5 > SPARE_GRID_MATCH for px, py in points)]
    grid_faults += [f"{name} on no grid point" for name in sorted(stray)]
    check(f"{SPARE_GRID_POINTS} spare grid points, a module at each{where}",
          len(points) == SPARE_GRID_POINTS and not grid_faults,
          f"{len(points)} grid points, {served} with a module" + (", " + "; ".join(grid_faults[:4]) if grid_faults else ""))
    module_count = SPARE_GRID_POINTS

    # COUNTS
    content = collections.Counter(SPARE_MIX)
    content[SPARE_TIE] = SPARE_TIES
    expected = {master: module_count * count for master, count in content.items()}
    counts = collections.Counter(inst.getMaster().getName() for inst in spares)
    wrong = [f"{master} {counts[master]} of {expected.get(master, 0)}"
             for master in sorted(set(counts) | set(expected)) if counts[master] != expected.get(master, 0)]
    check(f"spare cells by master{where}", not wrong,
          f"{len(spares)} of {sum(expected.values())} cells, " + ", ".join(wrong[:4]) if wrong
          else f"{len(spares)} cells, {module_count} modules times the specified mix")
    names = {f"{SPARE_PREFIX}{index:02d}" for index in range(module_count)}
    missing = sorted(names - set(modules))
    extra = sorted(set(modules) - names)
    odd = sorted(name for name in set(modules) & names
                 if collections.Counter(inst.getMaster().getName() for inst in modules[name]) != content)
    problems = [f"{label} {', '.join(items[:4])}" for label, items in
                (("missing", missing), ("unexpected", extra), ("other content", odd)) if items]
    check(f"{module_count} spare modules of {sum(content.values())} cells{where}", not problems,
          f"{len(modules)} modules" + (", " + "; ".join(problems) if problems else ""))

    # TIES AND OPEN OUTPUTS
    tie_nets, bad_ties = {}, []
    for tie in ties:
        term = tie.findITerm(SPARE_TIE_PIN)
        net = term.getNet() if term else None
        loads = [load for load in net.getITerms() if load.getId() != term.getId()] if net else []
        if (net is None or net.getName() != tie.getName() + SPARE_TIE_NET or net.getBTerms() or len(loads) > SPARE_TIE_FANOUT
                or any(not load.isInputSignal() or not is_spare(load.getInst()) for load in loads)):
            bad_ties.append(tie.getName())
        else:
            tie_nets[net.getName()] = net
    check(f"every spare tie net driven by its tie cell, at most {SPARE_TIE_FANOUT} spare inputs{where}",
          ties and not bad_ties, ", ".join(bad_ties[:5]) if bad_ties else f"{len(tie_nets)} tie nets" if ties else none)

    def untied(inst, kind):
        module = re.match(rf"({SPARE_PREFIX}\d+)_", inst.getName())
        pattern = rf"{module[1] if module else None}_{kind}\d+{SPARE_TIE_NET}"
        inputs = [term for term in inst.getITerms()
                  if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getIoType() == "INPUT"]
        faults = [term.getMTerm().getName() for term in inputs if term.getNet() is None
                  or term.getNet().getName() not in tie_nets or not re.fullmatch(pattern, term.getNet().getName())]
        faults += [f"{term.getMTerm().getName()} driving" for term in inst.getITerms()
                   if term.isOutputSignal() and term.getNet() is not None]
        return inputs, faults

    wrong = []
    for inst in flops:
        inputs, faults = untied(inst, "flop_tie")
        if sorted(term.getMTerm().getName() for term in inputs) != ["CLK", "D", "SE", "SI"] or faults:
            wrong.append(f"{inst.getName()} ({', '.join(faults) or 'pins'})")
    check(f"every spare flop's CLK, SE, SI and D on its module's flop tie net, QN open{where}",
          flops and not wrong, ", ".join(wrong[:5]) if wrong else f"{len(flops)} spare flops" if flops else none)
    wrong = []
    for inst in gates:
        inputs, faults = untied(inst, "tie")
        if not inputs or faults:
            wrong.append(f"{inst.getName()} ({', '.join(faults) or 'no inputs'})")
    check(f"every spare gate's inputs on its module's tie nets, outputs open{where}",
          gates and not wrong, ", ".join(wrong[:5]) if wrong else f"{len(gates)} spare gates" if gates else none)

    # DONT_TOUCH
    # The tree builder stops at a dont_touch flop, so the flops and their tie stay free.
    kept, free = list(gates), list(flops)
    for tie in ties:
        items = [tie] + [net for net in [block.findNet(tie.getName() + SPARE_TIE_NET)] if net is not None]
        (free if "_flop_tie" in tie.getName() else kept).extend(items)
    wrong = [item.getName() for item in kept if not item.isDoNotTouch()] + \
        [f"{item.getName()} dont_touch" for item in free if item.isDoNotTouch()]
    check(f"spare gates, gate tie cells and their nets dont_touch, spare flops and flop ties not{where}",
          spares and not wrong, ", ".join(wrong[:5]) if wrong else f"{len(kept)} kept, {len(free)} free" if spares else none)

    # CLOCK NETS
    clocks = clock_nets(block)
    clocked = [inst.getName() for inst in spares
               if any(term.getNet() is not None and term.getNet().getId() in clocks for term in inst.getITerms())]
    check(f"no spare on a clock net{where}", spares and not clocked,
          ", ".join(clocked[:5]) if clocked else f"{len(clocks)} nets from {' and '.join(CLOCK_PORTS)}" if spares else none)

    # REACH
    registers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                 and inst.getMaster().isSequential() and not is_spare(inst)]
    logic = [inst for inst in gates if re.match(r"[A-Z]+\d*", inst.getMaster().getName())[0] in SPARE_LOGIC]
    flop_grid = buckets([centre(inst.getBBox()) for inst in flops], SPARE_REACH)
    logic_grid = buckets([centre(inst.getBBox()) for inst in logic], SPARE_REACH)
    # Global placement may leave a register over a macro or its halo, where legalization will not
    # keep it. Such registers are counted but not judged; on a legal placement there are none.
    halo = SPARE_MACRO_HALO
    macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    reach, over_macros = [], 0
    for inst in registers:
        x, y = centre(inst.getBBox())
        if any(box.xMin() / unit - halo < x < box.xMax() / unit + halo
               and box.yMin() / unit - halo < y < box.yMax() / unit + halo for box in macro_boxes):
            over_macros += 1
            continue
        reach.append((len(near(flop_grid, SPARE_REACH, x, y, SPARE_REACH)),
                      len(near(logic_grid, SPARE_REACH, x, y, SPARE_REACH)), inst.getName()))
    short = sum(1 for flop_count, gate_count, _ in reach
                if flop_count < SPARE_REACH_FLOPS or gate_count < SPARE_REACH_GATES)
    gating = sum(1 for inst in registers if inst.getMaster().getName().startswith("ICG"))
    detail = f"{len(registers)} registers with {gating} clock gates" + (f", {short} short" if short else "")
    if over_macros:
        detail += f", {over_macros} over a macro or its halo not judged (placement not legal)"
    if reach:
        fewest_flops = min(reach)
        fewest_gates = min(reach, key=lambda item: (item[1], item[0]))
        detail += (f", centre to centre, fewest {fewest_flops[0]} spare flops"
                   f" at {fewest_flops[2]}, fewest {fewest_gates[1]} spare gates at {fewest_gates[2]}")
    check(f"every register within {SPARE_REACH:g} um of {SPARE_REACH_FLOPS} spare flops and "
          f"{SPARE_REACH_GATES} spare gates{where}", reach and not short, detail)

    # CLOCK LEAVES
    # Measured from a spare flop's CLK pin to the nearest CLK pin of a design flop. Before the
    # tree the design flops hang on the port nets and the clock gates, so no leaf exists yet.
    sinks = [(inst, inst.findITerm("CLK")) for inst in registers if not inst.getMaster().getName().startswith("ICG")]
    sinks = [(inst, term) for inst, term in sinks if term is not None and term.getNet() is not None]
    on_port = sum(1 for _, term in sinks if term.getNet().getBTerms())
    pins = {centre(term.getBBox()): term for _, term in sinks}
    pin_grid = buckets(list(pins), SPARE_LEAF_REACH)
    worst, beyond = (None, 0.0, None), 0
    for inst in flops if pins else []:
        x, y = centre(inst.findITerm("CLK").getBBox())
        found = near(pin_grid, SPARE_LEAF_REACH, x, y, SPARE_LEAF_REACH) or list(pins)
        point = min(found, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
        distance = ((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5
        beyond += distance > SPARE_LEAF_REACH
        if worst[0] is None or distance > worst[1]:
            worst = (inst.getName(), distance, pins[point])
    name = f"every spare flop within {SPARE_LEAF_REACH:g} um of a clock leaf net{where}"
    figure = "no design flop CLK pin" if flops else "no spare flop"
    if worst[0] is not None:
        leaf = worst[2].getNet()
        driver = leaf.getFirstOutput()
        figure = (f"{beyond} of {len(flops)} spare flops beyond, "
                  f"farthest {worst[0]} {worst[1]:.1f} um from {worst[2].getInst().getName()}/CLK on "
                  f"{leaf.getName()} (driver {driver.getInst().getName() if driver else 'port'}), CLK pin to CLK pin")
    if not sinks or on_port:
        print(f"INFO {name}: not judged, no clock tree yet ({on_port} of {len(sinks)} design flops' CLK pins "
              f"on a clock port's net, so the leaf nets are not known); now {figure}")
    else:
        check(name, worst[0] is not None and worst[1] <= SPARE_LEAF_REACH, figure)


def check_chains(path, report_path, placed):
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
            if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("SDF") and not is_spare(inst)}
    twice = len(chained) - len(set(chained))
    left = sorted(scan - set(chained))
    check("every scan flop on exactly one chain", not twice and not left,
          f"{len(left)} off every chain ({', '.join(left[:3])}), {twice} on two" if twice or left
          else f"{len(scan)} scan flops")

    # SHARED LEAF
    share = 100 * shared / pairs if pairs else 0.0
    check(f"at least {SHARED_LEAF:.0f}% of shift paths on a shared leaf driver", share >= SHARED_LEAF,
          f"{shared} of {pairs}, {share:.1f}%")

    # SPARES
    spare_chained = [name for name in chained if name.startswith(SPARE_PREFIX)]
    check("no spare flop on a scan chain", not spare_chained,
          ", ".join(spare_chained[:5]) if spare_chained else f"{len(chained)} chained flops")
    if os.path.realpath(path) != os.path.realpath(placed):
        check_spares(block, f" in {os.path.basename(path)}")


def write_without(path, module, copy):
    # A dont_touch cell or net can be neither disconnected nor destroyed, so the flag is cleared first.
    database, block = load(path)
    stem = f"{module}_"
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(stem)]
    nets = [net for net in block.getNets() if net.getName().startswith(stem)]
    for item in nets + cells:
        item.setDoNotTouch(False)
    for inst in cells:
        odb.dbInst.destroy(inst)
    for net in nets:
        odb.dbNet.destroy(net)
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    odb.write_db(database, copy)
    print(f"{'INFO' if cells else 'FAIL'} {copy} written without {module}: {len(cells)} cells and {len(nets)} nets left out")
    return 0 if cells else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database, e.g. 3_3_place_gp.odb")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside it)")
    parser.add_argument("--config", default="flow/config.mk", help="ORFS configuration for MAX_ROUTING_LAYER")
    parser.add_argument("--flow-dir", default="flow", help="folder of the flow hooks")
    parser.add_argument("--chains", help="database with stitched chains, e.g. 7_eco.odb")
    parser.add_argument("--chains-report", help=f"chain report (default: {REPORTS}/scan_chains.rpt)")
    parser.add_argument("--drop-module", help="spare module to leave out of a copy, e.g. spare_07")
    parser.add_argument("--write", help="copy of the database without --drop-module, written instead of checking")
    arguments = parser.parse_args()
    if arguments.chains_report and not arguments.chains:
        parser.error("--chains-report needs --chains")
    if bool(arguments.drop_module) != bool(arguments.write):
        parser.error("--drop-module and --write go together")
    if arguments.write:
        return write_without(arguments.odb, arguments.drop_module, arguments.write)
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

    plain, scan, off_enable, kept, spare_flops = [], 0, [], 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() != "CORE" or not master.isSequential() or name.startswith("ICG"):
            continue
        if is_spare(inst):
            spare_flops += 1
        elif name.startswith("DFFASRHQN"):
            kept += 1
        elif name.startswith("SDF"):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            if enable is None or source_of(enable).getId() != scan_enable.getId():
                off_enable.append(inst.getName())
        else:
            plain.append(f"{inst.getName()} ({name})")
    check("every functional flop a scan flop", not plain and scan > 0,
          ", ".join(plain[:5]) if plain
          else f"{scan} scan flops, {kept} reset synchronizer flops kept, {spare_flops} spare flops left out")
    check("every scan flop's SE on scan_en", not off_enable, ", ".join(off_enable[:5]))

    # SPARE CELLS
    check_spare_settings(arguments.config)
    check_spares(block)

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
        check_chains(arguments.chains, arguments.chains_report or os.path.join(REPORTS, "scan_chains.rpt"),
                     arguments.odb)

    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
