import argparse
import collections
import os
import re
import sys

TOP_LAYER = "M7"


def stock_layers_above(platform):
    """Routing and cut layers of the stock technology LEF that lie above the top layer."""
    lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    names = []
    current = None
    for line in open(lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            current = match[1]
            continue
        match = re.match(r"\s*TYPE\s+(ROUTING|CUT)\s*;", line)
        if match and current and current not in names:
            names.append(current)
    if TOP_LAYER not in names:
        raise SystemExit(f"FAIL no {TOP_LAYER} in {lef}")
    return names[names.index(TOP_LAYER) + 1:]


def stock_gds_numbers(platform):
    """Every GDS layer and datatype that the stock KLayout files name, by layer name."""
    numbers = collections.defaultdict(set)
    properties = open(os.path.join(platform, "KLayout", "asap7.lyp")).read()
    for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if source:
            numbers[name[1] if name else ""].add((int(source[1]), int(source[2])))
    technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", technology):
        numbers[name.split(".")[0]].add((int(layer), int(datatype)))
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", technology):
        numbers[name].add((int(layer), int(datatype)))
    return numbers


def report(name, count, detail=""):
    print(f"{'PASS' if count == 0 else 'FAIL'} {name}: {count}" + (f" ({detail})" if detail else ""))
    return count


# DATABASE
def check_database(path, above_names):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    tech = database.getTech()
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise SystemExit(f"FAIL {path} holds no block")
    top = tech.findLayer(TOP_LAYER)
    if top is None:
        raise SystemExit(f"FAIL the technology has no {TOP_LAYER}")

    def above(layer):
        return layer is not None and (layer.getNumber() > top.getNumber() or layer.getName() in above_names)

    def via_above(via):
        return via is not None and any(above(box.getTechLayer()) for box in via.getBoxes())

    print(f"shapes above {TOP_LAYER} in {path}")
    failed = 0
    layers = [layer.getName() for layer in tech.getLayers() if above(layer)]
    failed += report("technology layers", len(layers), ", ".join(layers))
    vias = [via.getName() for via in tech.getVias() if via_above(via)]
    failed += report("technology vias", len(vias), ", ".join(vias[:5]))

    found = collections.Counter()
    end, tech_via, block_via = odb.dbWireDecoder.END_DECODE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            routed += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            operation = decoder.next()
            while operation != end:
                if operation == tech_via:
                    if via_above(decoder.getTechVia()):
                        found[("wires", decoder.getTechVia().getName())] += 1
                elif operation == block_via:
                    if via_above(decoder.getVia()):
                        found[("wires", decoder.getVia().getName())] += 1
                elif above(decoder.getLayer()):
                    found[("wires", decoder.getLayer().getName())] += 1
                operation = decoder.next()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via_above(via):
                        found[("special wires", via.getName())] += 1
                elif above(shape.getTechLayer()):
                    found[("special wires", shape.getTechLayer().getName())] += 1
        for guide in net.getGuides():
            if above(guide.getLayer()):
                found[("route guides", guide.getLayer().getName())] += 1
    for via in block.getVias():
        if via_above(via):
            found[("block vias", via.getName())] += 1
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if above(shape.getTechLayer()):
                    found[("block pins", shape.getTechLayer().getName())] += 1
    for obstruction in block.getObstructions():
        if above(obstruction.getBBox().getTechLayer()):
            found[("obstructions", obstruction.getBBox().getTechLayer().getName())] += 1
    for fill in block.getFills():
        if above(fill.getTechLayer()):
            found[("fill", fill.getTechLayer().getName())] += 1
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in masters.items():
        for shape in master.getObstructions():
            if above(shape.getTechLayer()):
                found[("cell obstructions", name)] += 1
        for mterm in master.getMTerms():
            for pin in mterm.getMPins():
                for shape in pin.getGeometry():
                    if above(shape.getTechLayer()):
                        found[("cell pins", name)] += 1

    for category in ["wires", "special wires", "route guides", "block vias", "block pins", "obstructions",
                     "fill", "cell obstructions", "cell pins"]:
        items = {key[1]: count for key, count in found.items() if key[0] == category}
        failed += report(category, sum(items.values()), ", ".join(f"{key} {count}" for key, count in items.items()))
    print(f"INFO {routed} nets with routing, {len(masters)} masters in use")
    if routed == 0:
        print("FAIL the database has no routed net")
        failed += 1
    return failed


# GDS
def check_gds(path, above_names, numbers):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    wanted = {}
    for name in above_names:
        if numbers.get(name):
            for number in numbers[name]:
                wanted[number] = name
        else:
            print(f"INFO {name} has no GDS number in the stock KLayout files")
    known = set().union(*numbers.values())
    checked = collections.defaultdict(list)
    for number, name in sorted(wanted.items()):
        checked[name].append(f"{number[0]}/{number[1]}")
    print("INFO GDS layers checked: " + "; ".join(f"{name} {' '.join(items)}" for name, items in checked.items()))

    print(f"shapes above {TOP_LAYER} in {path}")
    found = collections.Counter()
    unknown = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if number in wanted:
            found[f"{wanted[number]} {number[0]}/{number[1]}"] += count
        elif number not in known and count:
            unknown[f"{number[0]}/{number[1]}"] += count
    lower = {number for name in ["M1", "M2", "M3", "M4", "M5", "M6", TOP_LAYER] for number in numbers.get(name, ())}
    drawn = sum(cell.shapes(index).size() for index in layout.layer_indexes() for cell in layout.each_cell()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) in lower)
    if drawn == 0:
        print(f"FAIL {path} has no shape on M1 to {TOP_LAYER}")
        return 1
    failed = report("shapes on " + ", ".join(sorted(set(wanted.values()))), sum(found.values()),
                    ", ".join(f"{key}: {count}" for key, count in found.items() if count))
    # The stream writer numbers the reader's own layers (placement blockages, regions) freely, so
    # a layer that the stock files do not name is listed, not failed. A technology layer above M7,
    # which the stream could number the same way, fails the database check.
    if unknown:
        print("INFO shapes on layers the stock files do not name: "
              + ", ".join(f"{key}: {count}" for key, count in sorted(unknown.items())))
    print(f"INFO {len(layout.layer_indexes())} layers, {layout.cells()} cells")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="routed database (run under openroad -python)")
    parser.add_argument("--gds", help="final GDS (run under the Python that has klayout)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"),
                        help="stock platform, for the layer order and the GDS numbers")
    arguments = parser.parse_args()
    if not arguments.odb and not arguments.gds:
        raise SystemExit("FAIL give --odb, --gds or both")
    for path in (arguments.odb, arguments.gds):
        if path and not os.path.isfile(path):
            raise SystemExit(f"FAIL no file {path}")

    above_names = stock_layers_above(arguments.platform)
    print(f"INFO layers above {TOP_LAYER} in the stock technology: {', '.join(above_names)}")
    failed = 0
    if arguments.odb:
        failed += check_database(arguments.odb, above_names)
    if arguments.gds:
        failed += check_gds(arguments.gds, above_names, stock_gds_numbers(arguments.platform))
    print(f"FAIL layer check: {failed} items failed" if failed else f"PASS nothing above {TOP_LAYER}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
