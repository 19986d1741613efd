"""Draw a small window of a merged GDS as a PNG, for the run records in runs/.

Usage: $PYTHON_EXE scripts/gds_window_png.py GDS X1 Y1 X2 Y2 OUT.png

Coordinates are in um. The picture shows the whole hierarchy (the engines' own shapes too) with
M2 blue, M3 green, M4 red and M5 purple (hatched), the V2 and V3 cuts black and dark grey, and the
cells' outlines (layer 235) as orange frames, which marks an engine's edge. It is 1,200 pixels
square on a white ground.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# (layer, datatype): colour, fill pattern (5 hatched, 0 solid, 1 hollow), frame width
LAYERS = {
    (235, 0): ("#ff8800", 1, 3),
    (20, 0): ("#0000ff", 5, 1),
    (30, 0): ("#00aa00", 5, 1),
    (40, 0): ("#ff0000", 5, 1),
    (50, 0): ("#aa00aa", 5, 1),
    (25, 0): ("#000000", 0, 1),
    (34, 0): ("#444444", 0, 1),
}


def main(argv):
    if len(argv) != 7:
        sys.exit("usage: gds_window_png.py GDS X1 Y1 X2 Y2 OUT.png")
    gds, out = argv[1], argv[6]
    x1, y1, x2, y2 = (float(value) for value in argv[2:6])
    if x2 <= x1 or y2 <= y1:
        sys.exit("gds_window_png: the window is empty")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), (colour, pattern, width) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(out, 1200, 1200)


if __name__ == "__main__":
    main(sys.argv)
