#!/usr/bin/env python3
"""N-well taps in a merged GDS"""

import argparse
import glob
import os
import re
import sys
import time

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")
TAP = re.compile(r"^TAPCELL_ASAP7_75t_\w+$")
LAYER_NAMES = {"nwell": "well drawing", "active": "Active drawing", "nselect": "Nselect drawing"}
LISTED = 20
START = time.time()


def progress(message):
    print(f"wells: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"wells: ERROR {message}", flush=True)
    print(f"WELLS FAIL: {message}", flush=True)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/bier_fwd/6_final.gds")
    parser.add_argument("--top", default="bier_fwd")
    parser.add_argument("--engine", default="bier_engine")
    parser.add_argument("--lyp", default=os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyp"))
    parser.add_argument("--kit-gds", default=os.path.join(FLOW_HOME, "platforms", "asap7", "gds"))
    return parser.parse_args()


def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[name] = (int(layer), int(datatype))
    found = {}
    for key, name in LAYER_NAMES.items():
        if name not in names:
            fail(f"{path} names no layer '{name}'")
        found[key] = names[name]
    return found


def um(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return f"({um(box.left, dbu)}, {um(box.bottom, dbu)}; {um(box.right, dbu)}, {um(box.top, dbu)})"


def cell_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


arguments = parse_arguments()
for path in (arguments.gds, arguments.lyp):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
kit_files = sorted(glob.glob(os.path.join(arguments.kit_gds, "*.gds")))
if not kit_files:
    fail(f"no kit GDS in {arguments.kit_gds}")

# Confirm the layers by name in the platform's layer map
layers = read_layer_names(arguments.lyp)
progress(", ".join(f"{key} {layer[0]}/{layer[1]} ('{LAYER_NAMES[key]}')" for key, layer in layers.items())
         + f" from {arguments.lyp}")

# Read the design
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
dbu = layout.dbu
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top} (top cells: "
         f"{', '.join(cell.name for cell in layout.top_cells())})")
progress(f"read {arguments.gds}, top {top.name}, {layout.cells()} cells, grid {dbu} um")

# Flatten the n-well over the whole hierarchy
nwell_index = layout.find_layer(*layers["nwell"])
if nwell_index is None:
    fail(f"{top.name} holds no n-well shapes ({arguments.gds} has no layer "
         f"{layers['nwell'][0]}/{layers['nwell'][1]})")
wells = db.Region(top.begin_shapes_rec(nwell_index))
shapes = wells.count()
if shapes == 0:
    fail(f"{top.name} holds no n-well shapes")
progress(f"flattened {shapes} n-well shapes")

# Find the tap masters that the top uses
tap_cells = [cell for cell in layout.each_cell() if TAP.match(cell.name) and top.cell_index() in cell.caller_cells()]
if not tap_cells:
    fail(f"{top.name} places no cell matching {TAP.pattern}")

# Take each master's n-tap from the kit's layout, and hold the design's copy to it on the three layers.
# The n-tap is the tap's active under n-select inside its own n-well (the upper active of the kit's
# TAPCELL). The other active is p-select outside the n-well, the substrate tap, so it taps no n-well.
kits = []
for kit_file in kit_files:
    kit = db.Layout()
    kit.read(kit_file)
    kits.append((kit_file, kit))
ntap_of = {}
for cell in tap_cells:
    found = [(kit_file, kit, kit.cell(cell.name)) for kit_file, kit in kits if kit.cell(cell.name) is not None]
    if not found:
        fail(f"no kit GDS in {arguments.kit_gds} holds {cell.name}, so its n-tap is unknown")
    kit_file, kit, kit_cell = found[0]
    scale = db.ICplxTrans(kit.dbu / dbu)
    kit_region = {key: cell_region(kit, kit_cell, layer).transformed(scale) for key, layer in layers.items()}
    for key, layer in layers.items():
        if not (cell_region(layout, cell, layer) ^ kit_region[key]).is_empty():
            fail(f"{cell.name} in {arguments.gds} differs from the kit's {os.path.basename(kit_file)} on "
                 f"{layer[0]}/{layer[1]}")
    ntap = kit_region["active"] & kit_region["nselect"] & kit_region["nwell"]
    if ntap.is_empty():
        fail(f"{cell.name} has no active under n-select inside its n-well in {kit_file}")
    ntap_of[cell.cell_index()] = ntap
    progress(f"{cell.name}: n-tap {', '.join(box_text(polygon.bbox(), dbu) for polygon in ntap.each())} um "
             f"in its own frame, from {os.path.basename(kit_file)}")

# Place the engines
engine = layout.cell(arguments.engine)
engines = []
if engine is not None and engine.cell_index() != top.cell_index():
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [engine.cell_index()]
    iterator.all_targets_enabled = False
    while not iterator.at_end():
        trans = iterator.trans() * iterator.inst_trans()
        engines.append((trans, engine.bbox().transformed(trans)))
        iterator.next()
if not engines and top.name != arguments.engine:
    fail(f"{top.name} places no {arguments.engine}")
engines.sort(key=lambda item: (item[1].left, item[1].bottom))
progress(f"{len(engines)} instances of {arguments.engine} in {top.name}")


def group_of(box):
    for number, (_, engine_box) in enumerate(engines):
        if engine_box.contains(box.p1) and engine_box.contains(box.p2):
            return number
        if engine_box.overlaps(box):
            return "across"
    return "top"


# Place every tap, at every level, with its full transformation
ntaps = db.Region()
taps = {}
iterator = db.RecursiveInstanceIterator(layout, top)
iterator.targets = list(ntap_of)
iterator.all_targets_enabled = False
while not iterator.at_end():
    trans = iterator.trans() * iterator.inst_trans()
    placed = ntap_of[iterator.inst_cell().cell_index()].transformed(trans)
    ntaps.insert(placed)
    group = group_of(placed.bbox())
    taps[group] = taps.get(group, 0) + 1
    iterator.next()
if ntaps.is_empty():
    fail(f"no tap instance found under {top.name}")
ntaps.merge()
progress(f"placed {sum(taps.values())} taps")

# Merge the n-well. Wells that meet only at a corner stay apart, so a piece is never taken as tapped
# through a point contact.
pieces = wells.merged(True, 0)
pieces.merged_semantics = False
progress(f"merged them into {pieces.count()} pieces")

# Split the pieces into tapped and untapped
untapped = pieces.not_overlapping(ntaps)
untapped_count = untapped.count()
progress(f"checked {pieces.count()} pieces against the n-taps")

# Count by engine instance and for the top's own cells
counts = {}
for polygon in pieces.each():
    group = group_of(polygon.bbox())
    counts.setdefault(group, [0, 0])[0] += 1
listed = []
for polygon in untapped.each():
    box = polygon.bbox()
    group = group_of(box)
    counts.setdefault(group, [0, 0])[1] += 1
    listed.append((group, box))


def engine_label(number):
    trans, box = engines[number]
    return f"{arguments.engine} at {box_text(box, dbu)}{' mirrored' if trans.is_mirror() else ''}"


rows = [(number, engine_label(number)) for number in range(len(engines))]
rows.append(("top", f"{top.name} own cells"))
if "across" in counts or "across" in taps:
    rows.append(("across", "across an engine boundary"))
width = max(len(label) for _, label in rows)
print(f"{'group':{width}} {'taps':>6} {'pieces':>6} {'tapped':>6} {'untapped':>8}")
for group, label in rows:
    total, bad = counts.get(group, [0, 0])
    print(f"{label:{width}} {taps.get(group, 0):6} {total:6} {total - bad:6} {bad:8}")
if engines and all(counts.get(number, [0, 0])[1] for number in range(len(engines))):
    print(f"note: the {len(engines)} engines share one cell, so an untapped piece inside it repeats in each")
for group, box in sorted(listed, key=lambda item: (str(item[0]), item[1].left, item[1].bottom))[:LISTED]:
    where = {"top": f"in {top.name}", "across": "across an engine boundary"}.get(group)
    where = where or f"in {engine_label(group)}"
    print(f"    untapped {box_text(box, dbu)} um, {um(box.width(), dbu)} x {um(box.height(), dbu)} um, {where}")
if untapped_count > LISTED:
    print(f"    and {untapped_count - LISTED} more")

if untapped_count:
    print(f"WELLS FAIL: {untapped_count} of {pieces.count()} n-well pieces in {top.name} overlap no n-tap")
    sys.exit(1)
print(f"WELLS PASS: all {pieces.count()} n-well pieces in {top.name} overlap an n-tap "
      f"({sum(taps.values())} taps)")
