#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one block, against a list of routed nets.

Usage: net_wiring_diff.py BEFORE.def AFTER.def ROUTED_NETS.txt

Triage for an ECO stage, not a check: it reads the NETS section of each DEF (regular nets only,
not SPECIALNETS) and compares each net's wiring, from '+ ROUTED' to the end of its entry, with
white space folded. A net that is new in AFTER counts as changed. It prints the counts, the nets
of the list whose wiring came out as before, and the changed nets that the list does not hold.
It stops with an error on a DEF without a NETS section or with an entry that it cannot read.
"""
import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    if not match:
        sys.exit(f"net_wiring_diff: {path}: no NETS section")
    end = text.find("\nEND NETS", match.end())
    if end < 0:
        sys.exit(f"net_wiring_diff: {path}: NETS section has no END NETS")
    nets = {}
    for entry in text[match.end():end].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            sys.exit(f"net_wiring_diff: {path}: cannot read entry {entry[:60]!r}")
        routed = entry.find("+ ROUTED")
        nets[head.group(1)] = " ".join(entry[routed:].split()) if routed >= 0 else ""
    if len(nets) != int(match.group(1)):
        sys.exit(f"net_wiring_diff: {path}: NETS {match.group(1)} declared, {len(nets)} read")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    with open(sys.argv[3]) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    changed = {name for name, wiring in after.items() if before.get(name) != wiring}
    print(f"nets: {len(before)} before, {len(after)} after, {len(set(after) - set(before))} new, "
          f"{len(set(before) - set(after))} gone")
    print(f"wiring changed or new: {len(changed)}")
    print(f"listed: {len(listed)}; listed with the wiring of before: "
          f"{len(listed - changed)} {' '.join(sorted(listed - changed))}")
    print(f"changed and not listed: {len(changed - listed)} {' '.join(sorted(changed - listed))}")


if __name__ == "__main__":
    main()
