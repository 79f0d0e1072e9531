# Usage: $PYTHON_EXE scripts/layout_picture.py SHAPES.json OUTPUT.png [WIDTH]
import json
import sys

import klayout.db as kdb
import klayout.lay as lay

# layer number, colour, dither pattern (0 solid, 1 hollow, 2 hatched)
STYLE = {
    "core": (1, 0x888888, 1), "m7": (3, 0xa0a0ff, 0), "m6": (2, 0xc8c8ff, 0),
    "cell": (10, 0x20a020, 0), "flop": (11, 0xd08000, 0), "tap": (12, 0x000000, 0),
    "macro": (20, 0x4060c0, 2), "soft": (14, 0xff0000, 1), "hard": (15, 0x800000, 1),
    "spare": (25, 0xd000d0, 0), "pin": (30, 0xff0000, 0),
}
# Pins and spare cells are drawn larger than they are, so that they show at the picture's scale.
GROW = {"pin": 0.4, "spare": 0.5}

with open(sys.argv[1]) as source:
    shapes = json.load(source)
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
for kind, (number, _, _) in STYLE.items():
    boxes = shapes.get(kind, []) if kind != "core" else [shapes["core"]]
    layer = layout.layer(number, 0)
    grow = GROW.get(kind, 0.0)
    for x1, y1, x2, y2 in boxes:
        top.shapes(layer).insert(kdb.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
by_number = {number: (colour, pattern) for number, colour, pattern in STYLE.values()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer in by_number:
        colour, pattern = by_number[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
    node.next()
view.max_hier()
view.zoom_fit()
die = shapes["die"]
view.save_image(sys.argv[2], width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
