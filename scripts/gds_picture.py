#!/usr/bin/env python3
"""Render a GDS to a PNG picture for the run records.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png [--width PX] [--layers M4,M5,...]

Reads the layout with the KLayout module and the platform's layer
properties ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyp, read in place),
shows only the named metal layers (default M2 to M9) and writes the whole
top cell at the given width. The routed pictures of run record "Top on the routed partition's views with the second power grid"
are made with it; scripts/layout_boxes.py and scripts/layout_picture.py
draw a database's cells by kind instead.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


# one colour a metal layer
COLOURS = {
    "M2": 0x808080, "M3": 0xC0C000, "M4": 0x3060FF, "M5": 0x20C020,
    "M6": 0xFF3030, "M7": 0xFF9900, "M8": 0xB040FF, "M9": 0x00C0C0,
}


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    opts = {}
    i = 0
    while i < len(argv):
        if argv[i].startswith("--"):
            opts[argv[i][2:]] = argv[i + 1]
            i += 2
        else:
            i += 1
    if len(args) < 2:
        sys.exit(__doc__)
    layout_path, out_path = args[0], args[1]
    width = int(opts.get("width", "1600"))
    layers = opts.get("layers", "M2,M3,M4,M5,M6,M7,M8,M9").split(",")
    lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.exists(layout_path):
        sys.exit(f"no layout {layout_path}")
    if not os.path.exists(lyp):
        sys.exit(f"no layer properties {lyp}")

    view = lay.LayoutView()
    view.load_layout(layout_path, True)
    view.load_layer_props(lyp)
    view.max_hier()
    shown = 0
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        # the platform's names read "20 / 0 M2 drawing"
        tokens = (node.name or "").split()
        keep = len(tokens) >= 2 and tokens[-1] == "drawing" and tokens[-2] in layers
        node.visible = keep
        if keep and tokens[-2] in COLOURS:
            node.fill_color = COLOURS[tokens[-2]]
            node.frame_color = COLOURS[tokens[-2]]
            node.dither_pattern = 1  # hollow: frames only, so lower layers show
        shown += keep
        it.next()
    if shown == 0:
        sys.exit(f"none of the layers {layers} found in {lyp}")
    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out_path, width, height)
    print(f"wrote {out_path}: {width} x {height}, {shown} layer entries shown")


if __name__ == "__main__":
    main(sys.argv[1:])
