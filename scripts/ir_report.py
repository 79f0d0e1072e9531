#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
PHYSICAL = ("FILLER_", "TAP_", "PHY_")
WORST_COUNT = 20


def fail(message):
    sys.exit(f"ir_report: {message}")


def solver_summary(log):
    if not log.is_file():
        fail(f"missing {log}")
    text = log.read_text()
    fields = {}
    for key, label in (("supply", "Supply voltage"), ("power", "Total power"),
                       ("average", "Average IR drop"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{log} has no '{label}' line")
        fields[key] = float(match.group(1))
    return fields


def node_voltages(table, rail, supply):
    if not table.is_file():
        fail(f"missing {table}")
    worst = {}
    with table.open(newline="") as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"]
            if name.startswith(PHYSICAL):
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, row["Layer"], float(row["X location"]), float(row["Y location"]))
    if not worst:
        fail(f"{table} lists no instance")
    return sorted(worst.items(), key=lambda item: -item[1][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--sources", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.sources, args.limits):
        if not path.is_file():
            fail(f"missing {path}")
    sources = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    limit = tomllib.loads(args.limits.read_text()).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"{args.limits} has no limits.ir_drop_pct")

    # SUMMARY BY RAIL
    # The ground rail's solver log gives 0 V as its supply, so both rails take the VDD figure.
    supply = solver_summary(args.ir / "VDD.log")["supply"]
    rows = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{args.sources} has no feed points for {rail}")
        summary = solver_summary(args.ir / f"{rail}.log")
        instances = node_voltages(args.ir / f"{rail}.voltage.csv", rail, supply)
        rows[rail] = (summary, instances, points)

    print("Static IR drop by rail")
    print(f"solver output: {args.ir}")
    print(f"feed points: {args.sources}")
    print()
    print(f"{'rail':6}{'supply V':>10}{'worst mV':>10}{'worst %':>9}{'average mV':>12}"
          f"{'limit %':>9}{'headroom mV':>13}{'power mW':>10}  feed points")
    for rail, (summary, instances, points) in rows.items():
        worst = instances[0][1][0]
        layers = ", ".join(sorted({point[0] for point in points}))
        headroom = limit / 100 * supply - worst
        print(f"{rail:6}{supply:10.3f}{worst * 1e3:10.2f}{worst / supply * 100:9.2f}"
              f"{summary['average'] * 1e3:12.2f}{limit:9g}{headroom * 1e3:13.2f}"
              f"{summary['power'] * 1e3:10.1f}  {len(points)} on {layers}")
    print()
    print("Worst drop is taken over every instance terminal; fill, tap and end cells are left out of the")
    print("instance lists.")

    # WORST INSTANCES
    for rail, (summary, instances, points) in rows.items():
        print()
        print(f"Worst {WORST_COUNT} instances, {rail}")
        print(f"{'instance':56}{'layer':>6}{'x um':>10}{'y um':>10}{'drop mV':>9}")
        for name, (drop, layer, x, y) in instances[:WORST_COUNT]:
            print(f"{name:56}{layer:>6}{x:10.3f}{y:10.3f}{drop * 1e3:9.2f}")

    # FEED POINTS
    for rail, (summary, instances, points) in rows.items():
        print()
        print(f"Feed points, {rail}: {len(points)}")
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        print(f"x um: {' '.join(f'{x:.3f}' for x in xs)}")
        print(f"y um: {' '.join(f'{y:.3f}' for y in ys)}")
        for layer, x, y in points:
            print(f"  {layer} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
