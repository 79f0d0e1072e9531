import argparse
import collections
import os
import sys

import odb

SLVT_MAX_PCT = 32.0
HALO = 2.0
SPARE_PREFIX = "spare_"
EXCLUDED_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "BLOCK"}


def union_area(boxes):
    """Area covered by a few rectangles, overlaps counted once."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final database, e.g. 6_final.odb")
    parser.add_argument("--slvt-max", type=float, default=SLVT_MAX_PCT, help="SLVT share limit, percent of cells")
    parser.add_argument("--halo", type=float, default=HALO, help="macro halo in um")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX, help="name prefix of the spare cells")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        print(f"FAIL no file {arguments.odb}")
        return 1

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL {arguments.odb} holds no block")
        return 1
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = (core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    print(f"cells of {arguments.odb}")

    # CELLS
    counts = collections.Counter()
    cell_area = 0.0
    slvt = 0
    slvt_area = 0.0
    spares = collections.Counter()
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        counts[master.getType()] += 1
        if master.isBlock():
            box = inst.getBBox()
            macros.append((max(core_box[0], box.xMin() / unit - arguments.halo),
                           max(core_box[1], box.yMin() / unit - arguments.halo),
                           min(core_box[2], box.xMax() / unit + arguments.halo),
                           min(core_box[3], box.yMax() / unit + arguments.halo)))
            continue
        if master.getType() in EXCLUDED_TYPES or master.getType().startswith("ENDCAP"):
            continue
        area = master.getWidth() * master.getHeight() / unit ** 2
        cell_area += area
        slvt_cell = master.getName().endswith("_SL")
        if slvt_cell:
            slvt += 1
            slvt_area += area
        if inst.getName().startswith(arguments.spare_prefix):
            spares["cells"] += 1
            spares["area"] += area
            spares["slvt"] += slvt_cell
            spares["slvt_area"] += area * slvt_cell
    cells = sum(count for kind, count in counts.items()
                if kind not in EXCLUDED_TYPES and not kind.startswith("ENDCAP"))
    print("INFO instances by class: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if cells == 0 or core_area <= 0:
        print(f"FAIL nothing to measure: {cells} standard cells, core {core_area:.1f} um2")
        return 1

    # UTILIZATION
    # Held as the share of the rows' area that standard cells take, taps and fill left out; the
    # figure over the whole core is given beside it. No limit applies after placement.
    blocked = union_area(macros)
    placeable = core_area - blocked
    design_area = cell_area - spares["area"]
    print(f"INFO {cells} standard cells, {cell_area:.1f} um2, taps and fill left out")
    print(f"INFO spare cells ({arguments.spare_prefix}*) {spares['cells']}, {spares['area']:.1f} um2, "
          f"{100 * spares['area'] / cell_area:.2f}% of the cell area, {spares['slvt']} in SLVT")
    print(f"INFO core {core_area:.1f} um2, {len(macros)} macros with {arguments.halo} um halos {blocked:.1f} um2")
    print(f"INFO utilization {100 * cell_area / placeable:.1f}% of the core less macros and halos (held figure), "
          f"{100 * design_area / placeable:.1f}% without spares")
    print(f"INFO utilization {100 * cell_area / core_area:.1f}% of the whole core, "
          f"{100 * design_area / core_area:.1f}% without spares")

    # SLVT SHARE
    # The limit holds on every cell, spares included.
    share = 100 * slvt / cells
    passed = share <= arguments.slvt_max
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.1f}% ({slvt} of {cells} cells, "
          f"{100 * slvt_area / cell_area:.1f}% of their area) limit {arguments.slvt_max:g}%")
    design_cells = cells - spares["cells"]
    if design_cells:
        print(f"INFO SLVT share without spares {100 * (slvt - spares['slvt']) / design_cells:.1f}% "
              f"({slvt - spares['slvt']} of {design_cells} cells, "
              f"{100 * (slvt_area - spares['slvt_area']) / design_area:.1f}% of their area)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
