#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "foc"
CORNERS = ("ss", "tt", "ff")


def bits(name, range_text):
    if not range_text:
        return [name]
    high, low = (int(value) for value in range_text.split(":"))
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {DESIGN}")
    ports = {}
    for direction, range_text, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+:\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            for bit in bits(name.strip().lstrip("\\"), range_text):
                ports[bit] = direction
    return ports


# Nested groups as (kind, argument, attributes, children)
def liberty_groups(text):
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?')
    root = ("root", "", {}, [])
    stack = [root]
    for match in token.finditer(re.sub(r"/\*.*?\*/", "", text, flags=re.S)):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        else:
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    return root


def liberty_ports(path):
    root = liberty_groups(path.read_text())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise ValueError("no library group")
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == DESIGN), None)
    if cell is None:
        raise ValueError(f"no cell {DESIGN}")
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    ports, supplies = {}, set()
    for group in cell[3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supplies.add(name)
        elif kind == "pin":
            ports[name] = attributes.get("direction", "")
        elif kind == "bus":
            members = [child for child in children if child[0] == "pin"]
            if members:
                for child in members:
                    ports[child[1]] = child[2].get("direction", attributes.get("direction", ""))
            else:
                bus_type = types.get(attributes.get("bus_type", ""), {})
                span = f"{bus_type.get('bit_from', '0')}:{bus_type.get('bit_to', '0')}"
                for bit in bits(name, span):
                    ports[bit] = attributes.get("direction", "")
    return ports, supplies


def lef_ports(path):
    text = path.read_text()
    macro = re.search(rf"^\s*MACRO\s+{DESIGN}\s*$(.*?)^\s*END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {DESIGN}")
    ports, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1),
                                 re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            ports[name] = direction.group(1).lower() if direction else ""
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", macro.group(1), re.M))
    return ports, supplies, layers


def spef_ports(path):
    design, ports, section = None, {}, False
    directions = {"I": "input", "O": "output", "B": "inout"}
    with path.open() as stream:
        for line in stream:
            if line.split()[:1] == ["*DESIGN"]:
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = True
            elif section and re.match(r"\*[A-Z]", line):
                break
            elif section and line.strip():
                fields = line.split()
                ports[fields[0].lstrip("*")] = directions.get(fields[1], fields[1])
    if design != DESIGN:
        raise ValueError(f"design is {design}, not {DESIGN}")
    return ports


# A SPEF can name its ports through the name map (*NAME_MAP, then *1 name).
def spef_names(path, ports):
    names = {}
    with path.open() as stream:
        section = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = True
            elif section and line.startswith("*PORTS"):
                break
            elif section and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key.lstrip("*")] = name
    return {names.get(port, port): direction for port, direction in ports.items()}


def gds_top(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.top_cells()]


def sdc_misses(path, ports):
    names = set(ports) | {re.sub(r"\[\d+\]$", "", port) for port in ports}
    misses = []
    text = path.read_text().replace("\\\n", " ")
    for argument in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
        for pattern in argument.strip("{}").split():
            if pattern.startswith("$"):
                continue
            glob = pattern.replace("[", "[[]")
            if not any(fnmatch.fnmatchcase(name, glob) for name in names):
                misses.append(pattern)
    return misses


# A corner's min view is its model with the early clock-to-output: the two files may differ only
# in the library's name and in the values of the clock-to-output tables, and no early value may
# lie above the late one at the same index.
def min_view_faults(model_path, min_path, corner):
    model = model_path.read_text().splitlines()
    early = min_path.read_text().splitlines()
    name = min_path.name
    if len(model) != len(early):
        return [f"{name}: {len(early)} lines against {len(model)} in {model_path.name}"], ""
    faults, tables, gaps = [], 0, []
    group = None
    for number, (late_line, early_line) in enumerate(zip(model, early), start=1):
        opening = re.match(r"\s*(\w+)\s*\(.*\)\s*\{\s*$", late_line)
        if opening:
            group = opening.group(1)
        if late_line == early_line:
            continue
        if (number == 1 and late_line == f"library ({DESIGN}_{corner}) {{"
                and early_line == f"library ({DESIGN}_{corner}_min) {{"):
            continue
        late_values = re.fullmatch(r'\s*values\("([^"]+)"\);', late_line)
        early_values = re.fullmatch(r'\s*values\("([^"]+)"\);', early_line)
        if group not in ("cell_rise", "cell_fall") or not late_values or not early_values:
            faults.append(f"{name}: line {number} differs from {model_path.name} outside "
                          f"the clock-to-output tables")
            continue
        late = [float(value) for value in late_values.group(1).split(",")]
        low = [float(value) for value in early_values.group(1).split(",")]
        if len(late) != len(low):
            faults.append(f"{name}: line {number} has {len(low)} values against {len(late)}")
            continue
        above = [index for index in range(len(late)) if low[index] > late[index] + 1e-3]
        if above:
            faults.append(f"{name}: line {number} has early clock-to-output above the late one "
                          f"at index {above[0] + 1}")
        tables += 1
        gaps += [late[index] - low[index] for index in range(len(late))]
    if not tables:
        faults.append(f"{name}: no clock-to-output table differs from {model_path.name}")
    summary = (f"{name}: min view of {model_path.name}, {tables} clock-to-output tables, "
               f"early {min(gaps):.1f} to {max(gaps):.1f} ps below late") if gaps else ""
    return faults, summary


def compare(label, ports, reference):
    faults = []
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference)
                    if ports[name] and ports[name] != reference[name])
    if missing:
        faults.append(f"{label}: {len(missing)} ports missing ({', '.join(missing[:8])})")
    if extra:
        faults.append(f"{label}: {len(extra)} ports not in the netlist ({', '.join(extra[:8])})")
    if turned:
        faults.append(f"{label}: direction differs on {', '.join(turned[:8])}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the block's views for integration.")
    parser.add_argument("views", type=Path)
    arguments = parser.parse_args()
    folder = arguments.views

    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc",
             f"{DESIGN}_shift.sdc"]
    names += [f"{DESIGN}_{corner}{kind}" for corner in CORNERS
              for kind in (".lib", "_min.lib", ".spef")]
    faults = []
    present = set()
    for name in names:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: not written")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
        else:
            present.add(name)

    # NETLIST
    netlist = {}
    if f"{DESIGN}.v" in present:
        try:
            netlist = netlist_ports(folder / f"{DESIGN}.v")
            print(f"{DESIGN}.v: module {DESIGN}, {len(netlist)} ports")
        except ValueError as error:
            faults.append(f"{DESIGN}.v: {error}")

    # ABSTRACT
    lef_supplies = set()
    if f"{DESIGN}.lef" in present and netlist:
        try:
            ports, lef_supplies, layers = lef_ports(folder / f"{DESIGN}.lef")
            faults += compare(f"{DESIGN}.lef", ports, netlist)
            high = sorted(layer for layer in layers
                          if re.fullmatch(r"[MV](\d+)", layer)
                          and int(layer[1:]) > (7 if layer[0] == "M" else 6))
            if high:
                faults.append(f"{DESIGN}.lef: shapes above M7 on {', '.join(high)}")
            if not lef_supplies:
                faults.append(f"{DESIGN}.lef: no supply pins")
            print(f"{DESIGN}.lef: macro {DESIGN}, {len(ports)} signal pins, "
                  f"supplies {', '.join(sorted(lef_supplies))}, layers {', '.join(sorted(layers))}")
        except ValueError as error:
            faults.append(f"{DESIGN}.lef: {error}")

    # TIMING MODELS AND PARASITICS
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        if name in present and netlist:
            try:
                ports, supplies = liberty_ports(folder / name)
                faults += compare(name, ports, netlist)
                if lef_supplies and supplies != lef_supplies:
                    faults.append(f"{name}: supply pins {sorted(supplies)}, "
                                  f"LEF has {sorted(lef_supplies)}")
                print(f"{name}: cell {DESIGN}, {len(ports)} pins, "
                      f"supplies {', '.join(sorted(supplies))}")
            except ValueError as error:
                faults.append(f"{name}: {error}")
        name = f"{DESIGN}_{corner}_min.lib"
        if name in present and f"{DESIGN}_{corner}.lib" in present:
            misses, summary = min_view_faults(folder / f"{DESIGN}_{corner}.lib", folder / name,
                                              corner)
            faults += misses
            if summary:
                print(summary)
        name = f"{DESIGN}_{corner}.spef"
        if name in present and netlist:
            try:
                path = folder / name
                ports = spef_names(path, spef_ports(path))
                faults += compare(name, ports, netlist)
                print(f"{name}: design {DESIGN}, {len(ports)} ports")
            except ValueError as error:
                faults.append(f"{name}: {error}")

    # LAYOUT
    if f"{DESIGN}.gds" in present:
        tops = gds_top(folder / f"{DESIGN}.gds")
        if tops != [DESIGN]:
            faults.append(f"{DESIGN}.gds: top cells {tops}, not {DESIGN} alone")
        else:
            print(f"{DESIGN}.gds: top cell {DESIGN}")

    # CONSTRAINTS
    for mode in ("func", "shift"):
        name = f"{DESIGN}_{mode}.sdc"
        if name in present and netlist:
            misses = sdc_misses(folder / name, netlist)
            if misses:
                faults.append(f"{name}: get_ports matches nothing for {', '.join(misses)}")
            else:
                print(f"{name}: every get_ports pattern matches a port")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} faults in {folder}")
        return 1
    print(f"PASS {len(names)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
