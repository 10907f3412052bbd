# PNG picture of a layout from the boxes that layout_boxes.py wrote
#
# usage: python3 scripts/layout_picture.py JSON PNG [TITLE]
import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes = json.load(open(sys.argv[1]))
picture = sys.argv[2]

layout = db.Layout()
layout.dbu = 1.0 / boxes["dbu"]
top = layout.create_cell("picture")

# kinds, drawn in this order: name, frame colour, fill colour, dither pattern
kinds = (
    ("die", 0x202020, 0xffffff, 1),
    ("blockage", 0xd08080, 0xf0c0c0, 2),
    ("cell", 0x7090c0, 0x7090c0, 0),
    ("flop", 0x208040, 0x208040, 0),
    ("clock", 0xe0a000, 0xe0a000, 0),
    ("macro", 0x902020, 0xc04040, 5),
    ("pin", 0x000000, 0x000000, 0),
)
for number, (kind, _, _, _) in enumerate(kinds):
    layer = layout.layer(number + 1, 0, kind)
    rects = boxes[kind] if kind != "die" else [boxes["die"]]
    shapes = top.shapes(layer)
    for x0, y0, x1, y1 in rects:
        shapes.insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, frame, fill, pattern) in enumerate(kinds):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
die = boxes["die"]
width = 1600
height = max(200, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(picture, width, height)
print(f"wrote {picture}")
