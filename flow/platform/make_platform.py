#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_METAL = 7
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS_LAYERS = [75, 80, 85, 90, 95]

# Files that name layers. Every other kit file is linked unchanged.
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
DERIVED_FILES = [
    TECH_LEF,
    "setRC.tcl",
    "openRoad/make_tracks.tcl",
    "fastroute.tcl",
    "rcx_patterns.rules",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
]

LAYER_NAME = re.compile(r"(?<![A-Za-z0-9_])(%s)(?![A-Za-z0-9_])" % "|".join(REMOVED_LAYERS))


# LEF
def lef_blocks(text):
    """Split a LEF into top-level statements; blocks run from LAYER/VIA/VIARULE NAME to END NAME."""
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    while index < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not start:
            blocks.append((None, [lines[index]]))
            index += 1
            continue
        name = start.group(2)
        end = index + 1
        while not re.match(r"^END\s+%s\s*$" % re.escape(name), lines[end]):
            end += 1
        blocks.append((start.group(1), lines[index:end + 1]))
        index = end + 1
    return blocks


def trim_lef(text):
    kept = []
    for kind, lines in lef_blocks(text):
        body = "".join(lines)
        if kind == "LAYER":
            name = lines[0].split()[1]
            if name in REMOVED_LAYERS:
                continue
        elif kind in ("VIA", "VIARULE"):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.MULTILINE)
            if any(layer in REMOVED_LAYERS for layer in layers):
                continue
        kept.append(body)
    return squeeze_blank_lines("".join(kept))


def squeeze_blank_lines(text):
    return re.sub(r"\n{3,}", "\n\n", text)


# TCL SETTINGS
def trim_tcl(text):
    """Drop each command line that names a removed layer (set_layer_rc, make_tracks)."""
    lines = text.splitlines(keepends=True)
    return "".join(line for line in lines if not LAYER_NAME.search(line))


# EXTRACTION RULES
def rcx_numbers(header):
    return [int(number) for number in re.findall(r"\d+", header)]


def trim_rcx(text):
    """Keep the rule tables of metals 1 to 7 whose neighbours lie in that range too."""
    lines = text.splitlines(keepends=True)
    out = []
    keep = True
    for line in lines:
        if line.startswith("LayerCount"):
            out.append("LayerCount %d\n" % TOP_METAL)
            continue
        if line.startswith("Metal "):
            keep = max(rcx_numbers(line)) <= TOP_METAL
        elif line.startswith("END DensityModel"):
            keep = True
        if keep:
            out.append(line)
    return squeeze_blank_lines("".join(out))


# KLAYOUT
def trim_lyt(text):
    def layer_map(match):
        entries = match.group(1).split(";")
        kept = [entry for entry in entries
                if not LAYER_NAME.search(entry.strip("'").split(":")[0])]
        return "layer_map(%s)" % ";".join(kept)

    text = re.sub(r"layer_map\(([^)]*)\)", layer_map, text)
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines
            if not (re.search(r"<(connection|symbols)>", line) and LAYER_NAME.search(line))]
    return "".join(kept)


def trim_lyp(text):
    """Remove the layer-property entries of the removed GDS layers."""
    removed = "|".join(str(number) for number in REMOVED_GDS_LAYERS)

    def entry(match):
        body = match.group(0)
        if re.search(r"<source>(%s)/\d+@" % removed, body):
            return ""
        return body

    return re.sub(r" <properties>\n.*?</properties>\n", entry, text, flags=re.DOTALL)


TRIMMERS = {
    TECH_LEF: trim_lef,
    "setRC.tcl": trim_tcl,
    "openRoad/make_tracks.tcl": trim_tcl,
    "fastroute.tcl": trim_tcl,
    "rcx_patterns.rules": trim_rcx,
    "KLayout/asap7.lyt": trim_lyt,
    "KLayout/asap7.lyp": trim_lyp,
}


# BUILD
def link_tree(kit, out, relative):
    """Mirror kit/relative under out: real folders where a derived file lives, links elsewhere."""
    derived_dirs = {str(Path(name).parent) for name in DERIVED_FILES}
    source = kit / relative
    target = out / relative
    target.mkdir(parents=True, exist_ok=True)
    for entry in sorted(source.iterdir()):
        name = str(Path(relative) / entry.name) if str(relative) != "." else entry.name
        if name in DERIVED_FILES:
            continue
        if entry.is_dir() and name in derived_dirs:
            link_tree(kit, out, Path(name))
            continue
        link = target / entry.name
        os.symlink(entry, link)


def build(kit, out):
    if out.exists():
        shutil.rmtree(out)
    link_tree(kit, out, Path("."))
    for name in DERIVED_FILES:
        text = (kit / name).read_text()
        (out / name).write_text(TRIMMERS[name](text))
        print("derived %s" % name)


# CHECK
def findings(path):
    """Return the lines of a file that still name a layer above M7 or its vias."""
    found = []
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if LAYER_NAME.search(line):
            found.append((number, line.strip()))
        elif path.suffix == ".rules" and re.match(r"(Metal |LayerCount)", line) \
                and max(rcx_numbers(line)) > TOP_METAL:
            found.append((number, line.strip()))
        elif path.suffix == ".lyp" and re.search(
                r"<source>(%s)/\d+@" % "|".join(map(str, REMOVED_GDS_LAYERS)), line):
            found.append((number, line.strip()))
    return found


def check(paths):
    failed = False
    for path in paths:
        if not path.is_file() or path.is_symlink():
            print("FAIL %s: not a derived file" % path)
            failed = True
            continue
        for number, line in findings(path):
            print("FAIL %s:%d: %s" % (path, number, line[:100]))
            failed = True
    if failed:
        return 1
    print("PASS no layer above M7 in %d files" % len(paths))
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Derive the seven-layer ASAP7 platform from the installed kit, or check it.")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7_m7"))
    parser.add_argument("--check", nargs="*", type=Path, metavar="FILE",
                        help="check FILEs (default: the derived files under --out) and build nothing")
    args = parser.parse_args()

    if args.check is not None:
        paths = args.check or [args.out / name for name in DERIVED_FILES]
        return check(paths)

    build(args.kit.resolve(), args.out)
    return check([args.out / name for name in DERIVED_FILES])


if __name__ == "__main__":
    sys.exit(main())
