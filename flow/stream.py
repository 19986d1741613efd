# DEF to GDS with the cells' layouts merged
#
# Run as: klayout -zz -r flow/stream.py -rd def_file=... -rd top=... -rd lefs="..." -rd gds="..." -rd out=...
#         [-rd allow_empty=REGEX]
#
# The technology's LEF paths are set here as absolute paths. KLayout counts relative ones from
# the DEF's folder, and a DEF streamed from elsewhere loses its vias with only a warning.

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
layouts = [os.path.abspath(path) for path in gds.split()]  # noqa: F821
empty_ok = re.compile(globals().get("allow_empty", "") or "^$")

# Read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
print(f"stream: read {def_file} with {len(lefs)} LEF files")  # noqa: F821

# Draw each pin's metal
# The DEF reader puts pin shapes on the pin purpose (datatype 251) alone, and the router ends the
# wires on either side of a pin at its edges, so without this copy the drawn metal has a gap of
# about 0.13 um at every pin of the engine (7,680 in run T20's GDS) that only the pin shape bridges.
top_index = layout.cell(top).cell_index()  # noqa: F821
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin_layer = layout.find_layer(info)
    metal_layer = layout.layer(info.layer, 0)
    shapes = layout.cell(top_index).shapes(pin_layer)  # noqa: F821
    copied += shapes.size()
    layout.cell(top_index).shapes(metal_layer).insert(shapes)
print(f"stream: {copied} pin shapes drawn on their metal layers")

# Empty the cells that the LEF abstracts made, keeping vias and the top
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' own layouts
for path in layouts:
    layout.read(path)
    print(f"stream: merged {path}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Stop on a cell without layout, unless it is allowed to stay empty
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:  # noqa: F821
        if empty_ok.match(cell.name):
            print(f"stream: {cell.name} has no layout in the kit, left as its abstract's name only")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(out)  # noqa: F821
print(f"stream: wrote {out}, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
