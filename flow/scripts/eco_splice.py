import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the ECO before routing")
parser.add_argument("--routed", help="DEF of the routing session")
parser.add_argument("--nets", help="nets whose wiring comes from the routing session")
parser.add_argument("--strip", help="nets whose wiring is taken off")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
routed_names = set(open(arguments.nets).read().split()) if arguments.nets else set()
strip_names = set(open(arguments.strip).read().split()) if arguments.strip else set()


def sections(path):
    """The file's lines, and for NETS and VIAS the blocks by name."""
    lines = open(path).read().split("\n")
    blocks = {"NETS": {}, "VIAS": {}}
    spans = {}
    current, name, start = None, None, None
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r"^(NETS|VIAS) \d+ ;$", stripped)
        if match:
            current = match.group(1)
            spans[current] = [index, None]
            continue
        if current and stripped == f"END {current}":
            spans[current][1] = index
            current = None
            continue
        if current is None:
            continue
        if stripped.startswith("- "):
            name, start = stripped.split()[1], index
        if name is not None and stripped.endswith(";"):
            blocks[current][name] = lines[start:index + 1]
            name = None
    return lines, blocks, spans


base_lines, base_blocks, base_spans = sections(arguments.base)
routed_blocks = sections(arguments.routed)[1] if arguments.routed else {"NETS": {}, "VIAS": {}}

missing = sorted(routed_names - set(routed_blocks["NETS"]))
if missing:
    raise SystemExit(f"nets missing from the routed DEF: {missing[:5]}")
unrouted = sorted(name for name in routed_names if not any("ROUTED" in line for line in routed_blocks["NETS"][name]))
if unrouted:
    raise SystemExit(f"nets without wires in the routed DEF: {unrouted[:5]}")

nets = dict(base_blocks["NETS"])
for name in strip_names:
    if name not in nets:
        raise SystemExit(f"net {name} to strip is not in the DEF")
    block = []
    for line in nets[name]:
        if "+ ROUTED" in line:
            block.append(line.split("+ ROUTED")[0].rstrip() + " ;")
            break
        block.append(line)
    if not block[-1].rstrip().endswith(";"):
        block[-1] = block[-1].rstrip() + " ;"
    nets[name] = block
for name in routed_names:
    nets[name] = routed_blocks["NETS"][name]
vias = dict(base_blocks["VIAS"])
added_vias = [name for name in routed_blocks["VIAS"] if name not in vias]
for name in added_vias:
    vias[name] = routed_blocks["VIAS"][name]


def rebuild(lines, spans, section, blocks, order):
    start, end = spans[section]
    body = [f"{section} {len(blocks)} ;"]
    for name in order:
        body += blocks[name]
    body.append(f"END {section}")
    return lines[:start] + body + lines[end + 1:]


# VIAS comes before NETS, so NETS is rebuilt first and the VIAS indices still hold.
out = rebuild(base_lines, base_spans, "NETS", nets, list(base_blocks["NETS"]) +
              [name for name in nets if name not in base_blocks["NETS"]])
if "VIAS" in base_spans:
    out = rebuild(out, base_spans, "VIAS", vias, list(base_blocks["VIAS"]) + added_vias)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print(f"spliced {len(routed_names)} nets, stripped {len(strip_names)}, {len(added_vias)} new vias")
