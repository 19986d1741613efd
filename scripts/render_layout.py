#!/usr/bin/env python3
"""Layout picture of a merged GDS"""

import sys

import klayout.lay as lay

# Show the signal layers M2 to M7 only: the wells, fill and M1 rails hide the routing at this scale
ROUTING = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

if len(sys.argv) != 4:
    sys.exit("usage: render_layout.py GDS PNG LYP")
gds, out, layer_props = sys.argv[1:]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = (props.source_layer, props.source_datatype) in ROUTING
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(out, 1000, 2300)
print(f"render: wrote {out}")
