# PNG picture of a routed GDS with the platform's layer colours
#
# usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG [WIDTH HEIGHT]
import os
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
height = int(sys.argv[4]) if len(sys.argv) > 4 else 800

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# routing layers only, each in one solid colour, so that the picture shows
# where the wires run rather than the cells' own shapes
colours = {40: 0x3060d0, 50: 0x30a050, 60: 0xd04040, 70: 0xe09020, 100: 0x202020}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source_layer
    node.visible = source in colours
    if source in colours:
        node.fill_color = colours[source]
        node.frame_color = colours[source]
        node.dither_pattern = 0 if source != 100 else 1
        node.transparent = True
    view.set_layer_properties(layer, node)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}")
