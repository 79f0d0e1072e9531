"""Compare two LEF abstracts of the block: the same pins with the same shapes, and the same text
outside the pins. The order of the PIN blocks may differ (a database read back from DEF lists
the supply pins first), and the script says whether it does.

Usage: python3 compare_lef.py RELEASE.lef ECO.lef
Exit 0 when they match, 1 when they differ or a file cannot be read.
"""
import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    pins = {}
    order = []
    for match in PIN.finditer(text):
        name = match.group(1)
        if name in pins:
            sys.exit(f"FAIL {path}: pin {name} appears twice")
        pins[name] = match.group(0)
        order.append(name)
    if not pins:
        sys.exit(f"FAIL {path}: no PIN block found")
    return pins, order, PIN.sub("", text)


if len(sys.argv) != 3:
    sys.exit(__doc__)
base_pins, base_order, base_rest = read(sys.argv[1])
eco_pins, eco_order, eco_rest = read(sys.argv[2])
problems = []
for name in sorted(set(base_pins) - set(eco_pins)):
    problems.append(f"pin {name} missing")
for name in sorted(set(eco_pins) - set(base_pins)):
    problems.append(f"pin {name} added")
for name in sorted(set(base_pins) & set(eco_pins)):
    if base_pins[name] != eco_pins[name]:
        problems.append(f"pin {name} differs")
if base_rest != eco_rest:
    problems.append("text outside the pins differs")
if problems:
    print(f"FAIL LEF {sys.argv[2]} against {sys.argv[1]}: {len(problems)} differences: "
          + ", ".join(problems[:8]))
    sys.exit(1)
same_order = "same order" if base_order == eco_order else "pins in another order"
print(f"PASS LEF {sys.argv[2]} equals {sys.argv[1]}: {len(eco_pins)} pins with the same shapes, "
      f"the same text outside them, {same_order}")
