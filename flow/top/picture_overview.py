"""Overview picture of the top, one colour for each unit."""

import sys

import klayout.db as db
import klayout.lay as lay

# Drawn in this order, so the small cells stay on top of the macros
COLOURS = {
    "die": 0x707070,
    "lane": 0x3d6fb6,
    "bank": 0xe08a1e,
    "other": 0x8c8c8c,
    "slice": 0x35b04a,
    "crossbar": 0xa35bd6,
    "hub": 0xe8344e,
}
WIDTH = 320

boxes, image = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fmap_top")
layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(COLOURS)}
die = None
with open(boxes) as lines:
    for line in lines:
        unit, *corners = line.split("\t")
        box = db.DBox(*(float(value) for value in corners))
        if unit == "die":
            die = box
        top.shapes(layers[unit]).insert(box)
if die is None:
    sys.exit(f"{boxes}: no die line")

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (unit, colour) in enumerate(COLOURS.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colour
    node.frame_color = 0xf0f0f0 if unit in ("lane", "bank") else colour
    # pattern 1 leaves the die outline hollow
    node.dither_pattern = 1 if unit == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# The die's aspect sets the height, with a margin of 2 um all round
frame = die.enlarged(2.0, 2.0)
height = round(WIDTH * frame.height() / frame.width())
view.save_image_with_options(image, WIDTH, height, 0, 1, 0, frame, False)
print(f"{image}: {WIDTH} x {height} pixels")
