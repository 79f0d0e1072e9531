import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="folder with MODE_CORNER.tsv before the ECO")
parser.add_argument("--after", required=True, help="the same after the ECO")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()


def read(path):
    table = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["check"]][row["endpoint"]] = float(row["slack_ps"])
    return table


failed = []
print("mode   corner check  endpoints  new  gone  worst before  worst after  below zero  worse by >5 ps")
details = []
for mode in arguments.modes:
    for corner in arguments.corners:
        before = read(f"{arguments.before}/{mode}_{corner}.tsv")
        after = read(f"{arguments.after}/{mode}_{corner}.tsv")
        for check in ("setup", "hold"):
            old, new = before[check], after[check]
            added = sorted(set(new) - set(old))
            gone = sorted(set(old) - set(new))
            negative = sorted((slack, name) for name, slack in new.items() if slack < 0)
            shifts = sorted((new[name] - old[name], name) for name in set(old) & set(new))
            worse = [item for item in shifts if item[0] < -5]
            print(f"{mode:6s} {corner:6s} {check:6s} {len(new):9d} {len(added):4d} {len(gone):5d} "
                  f"{min(old.values()):12.2f} {min(new.values()):12.2f} {len(negative):11d} {len(worse):15d}")
            for slack, name in negative:
                failed.append(f"{mode} {corner} {check} {name} {slack:.2f} ps (before {old.get(name, 'new')})")
            details.append(f"{mode} {corner} {check}: new endpoints, worst first")
            details += [f"  {new[name]:9.2f}  {name}" for name in sorted(added, key=new.get)[:arguments.worst]]
            details.append(f"{mode} {corner} {check}: largest losses of existing endpoints")
            details += [f"  {delta:9.2f}  {old[name]:9.2f} -> {new[name]:9.2f}  {name}"
                        for delta, name in shifts[:arguments.worst]]
            if gone:
                details.append(f"{mode} {corner} {check}: endpoints gone: {len(gone)}")
                details += [f"  {name}" for name in gone[:arguments.worst]]
print()
print("\n".join(details))
print()
if failed:
    print(f"FAIL {len(failed)} endpoints below zero after the ECO")
    print("\n".join(failed))
    sys.exit(1)
print("PASS no endpoint below zero after the ECO, in both modes at SS and FF")
