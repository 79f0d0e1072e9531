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

results = []


def check(name, passed, detail=""):
    results.append(passed)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database, e.g. 3_3_place_gp.odb")
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb beside it)")
    parser.add_argument("--config", default="flow/config.mk", help="ORFS configuration for MAX_ROUTING_LAYER")
    arguments = parser.parse_args()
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

    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
