#!/usr/bin/env python3

import argparse
import collections
import math
import sys

THRESHOLDS = (0, 2, 5, 10, 20)  # ps
NEAR_MARGIN = 30  # ps, estimates that a margin of about 20 ps binds
CORNER_PAIRS = (("fast", "FF"), ("slow", "SS"), ("min", "min"))
CLASSES = (
    ("si_shared", "SI, launch on the same leaf", "shift"),
    ("si_across", "SI, launch on another leaf", "shift"),
    ("si_port", "SI, launched from scan_in", "shift"),
    ("d", "register D", "func"),
    ("other", "other sequential data pins", "func"),
    ("gate", "clock-gate enable", "func"),
    ("macro", "macro inputs", "func"),
    ("port", "output hold at ports", "func"),
)


def read_slacks(path):
    table = collections.defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            corner, role, kind, slack, endpoint, leaf, start, start_leaf = line.rstrip("\n").split("\t")
            table[corner][endpoint] = (float(slack), kind, leaf, start, start_leaf, role)
    return table


def add_minimum(table, corners):
    # The "min" corner covers only endpoints timed at every corner.
    common = set.intersection(*(set(table[corner]) for corner in corners))
    for endpoint in common:
        rows = [table[corner][endpoint] for corner in corners]
        worst = min(rows, key=lambda row: row[0])
        table["min"][endpoint] = worst


def endpoint_class(row):
    slack, kind, leaf, start, start_leaf, role = row
    if kind == "si":
        if start_leaf == "port":
            return "si_port"
        return "si_shared" if start_leaf == leaf else "si_across"
    return kind


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_cells(path):
    cells = {}
    with open(path) as lines:
        for line in lines:
            name, master, x, y = line.rstrip("\n").split("\t")
            cells[name] = (master, x, y)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow probe output (slow and fast)")
    parser.add_argument("--signoff", required=True, nargs="+",
                        help="sign-off probe outputs as MODE=FILE, one per mode and corner")
    parser.add_argument("--earlier-cells", help="cell list of the earlier database")
    parser.add_argument("--later-cells", help="cell list of the later database")
    parser.add_argument("--write-changed", help="file for the instances added, swapped or moved")
    parser.add_argument("--changed-endpoints", help="endpoints behind the changed instances")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    flow = read_slacks(arguments.flow)
    add_minimum(flow, ("slow", "fast"))
    signoff = {"func": collections.defaultdict(dict), "shift": collections.defaultdict(dict)}
    for item in arguments.signoff:
        mode, path = item.split("=", 1)
        for corner, rows in read_slacks(path).items():
            signoff[mode][corner].update(rows)
    for mode in signoff:
        corners = [corner for corner in ("SS", "TT", "FF") if corner in signoff[mode]]
        if corners == ["SS", "TT", "FF"]:
            add_minimum(signoff[mode], corners)

    # Cells that a later step added, swapped or moved, and the endpoints behind them.
    # Filler and decap cells are named FILLER_* and load no net.
    if arguments.write_changed:
        before = read_cells(arguments.earlier_cells)
        after = read_cells(arguments.later_cells)
        added = {name for name in after if name not in before and not name.startswith("FILLER")}
        swapped = {name for name, cell in before.items() if name in after and after[name][0] != cell[0]}
        moved = {name for name, cell in before.items()
                 if name in after and after[name][1:] != cell[1:] and name not in swapped}
        with open(arguments.write_changed, "w") as output:
            output.writelines(name + "\n" for name in sorted(added | swapped | moved))
        print(f"# later instances: {len(added)} added, {len(swapped)} of another master, "
              f"{len(moved)} moved, {len(set(before) - set(after))} removed")
    touched = set()
    if arguments.changed_endpoints:
        with open(arguments.changed_endpoints) as lines:
            touched = {line.strip() for line in lines if line.strip()}

    print(f"# {arguments.label}")
    header = ["class", "corner", "endpoints", "unmatched", "excluded", "worst d", "d p99",
              "median d", "min sign-off"] + [f"est<{limit}" for limit in THRESHOLDS] + \
        [f"est<{NEAR_MARGIN}", f"worst d est<{NEAR_MARGIN}"]
    print("\t".join(header))
    for key, title, mode in CLASSES:
        for flow_corner, signoff_corner in CORNER_PAIRS:
            estimate = flow.get(flow_corner, {})
            reference = signoff[mode].get(signoff_corner, {})
            names = [name for name, row in reference.items() if endpoint_class(row) == key]
            matched = [name for name in names if name in estimate]
            excluded = [name for name in matched if name in touched]
            kept = [name for name in matched if name not in touched]
            if not kept:
                print("\t".join([title, f"{flow_corner}/{signoff_corner}", "0", str(len(names))]))
                continue
            differences = [estimate[name][0] - reference[name][0] for name in kept]
            row = [title, f"{flow_corner}/{signoff_corner}", str(len(kept)),
                   str(len(names) - len(matched)), str(len(excluded)),
                   f"{max(differences):+.2f}", f"{percentile(differences, 0.99):+.2f}",
                   f"{percentile(differences, 0.5):+.2f}",
                   f"{min(reference[name][0] for name in kept):+.2f}"]
            row += [str(sum(estimate[name][0] < limit for name in kept)) for limit in THRESHOLDS]
            near = [estimate[name][0] - reference[name][0] for name in kept
                    if estimate[name][0] < NEAR_MARGIN]
            row += [str(len(near)), f"{max(near):+.2f}" if near else "-"]
            print("\t".join(row))

    # Flow endpoints that sign-off does not time in the mode used for their class.
    for mode in ("func", "shift"):
        reference = signoff[mode].get("FF", {})
        missing = collections.Counter(row[1] for name, row in flow.get("fast", {}).items()
                                      if name not in reference)
        print(f"# flow endpoints untimed in sign-off {mode} FF: {dict(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
