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

# Empty the cells that the LEF abstracts made, keeping vias and the top
top_index = layout.cell(top).cell_index()  # noqa: F821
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
