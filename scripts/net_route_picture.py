"""Picture of one net's routed wires, read from a DEF's ROUTED and NEW statements.

Usage: $PYTHON_EXE net_route_picture.py ROUTE.txt PINS.txt OUTPUT.png TITLE
ROUTE.txt holds the net's ROUTED/NEW lines of the DEF (database units, nm). PINS.txt holds one
line per instance on the net: name, x and y of its origin (nm); the first is the driver. Wires are
drawn by layer (M2 and M3 grey and blue, M4 and M5 green, M6 and M7 orange), the driver red and
the other instances black.
"""
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

COLOURS = {"M1": 0x999999, "M2": 0x707070, "M3": 0x3050d0, "M4": 0x20a020, "M5": 0x108010,
           "M6": 0xe08000, "M7": 0xc06000}
if len(sys.argv) != 5:
    sys.exit(__doc__)
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
driver_layer = layout.layer(20, 0)
sink_layer = layout.layer(21, 0)
segments = 0
with open(sys.argv[1]) as source:
    for line in source:
        text = line.strip().replace("+ ROUTED", "NEW")
        match = re.match(r"NEW (M\d)\s+(.*)", text)
        if not match:
            sys.exit(f"net_route_picture: unparsed line {text!r}")
        layer, rest = match.groups()
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = 60
            top.shapes(layers[layer]).insert(kdb.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                     max(x1, x2) + half, max(y1, y2) + half))
            segments += 1
if segments == 0:
    sys.exit("net_route_picture: no wire segments")
with open(sys.argv[2]) as source:
    for index, line in enumerate(source):
        name, x, y = line.split()
        x, y = int(x), int(y)
        target = driver_layer if index == 0 else sink_layer
        top.shapes(target).insert(kdb.Box(x, y, x + 1000 if index == 0 else x + 500, y + 270))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, colour in list(COLOURS.items()) + [("driver", 0xff0000), ("sink", 0x000000)]:
    props = lay.LayerPropertiesNode()
    index = layers[name] if name in layers else (driver_layer if name == "driver" else sink_layer)
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[3], 900, 420)
print(f"{sys.argv[4]}: {segments} wire segments")
