#!/usr/bin/env python3
"""Gaps under the smallest spacing on M1 to M3 of a GDS, at edges of any length

The flow's KLayout deck drops each M1, M2 or M3 spacing marker that touches an edge of 36 nm or less
(rules S.1 to S.5), so a gap under 18 nm beside a line end or a short jog is reported by none of
them. This check measures every gap on the layers that it is given, over the whole die and every
level of the hierarchy, with the Euclidean metric, whatever the lengths of the edges: a pair of
edges closer than the layer's smallest spacing (S.1, 18 nm on M1 to M3) is a gap. It does not
judge the larger spacings that the kit sets beside short edges (S.2 to S.5, 25 to 31 nm) or at
corners (S.6, 20 nm).

Exit status: 0 when no gap is found, 1 when one is, 2 when the check cannot run.
"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")
# the smallest spacing of each layer, in nm: the kit's rules M1.S.1, M2.S.1 and M3.S.1
SPACING_NM = {"M1": 18, "M2": 18, "M3": 18}
LISTED = 40
START = time.time()


def progress(message):
    print(f"gaps: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"gaps: ERROR {message}", flush=True)
    print(f"METAL GAPS FAIL: {message}", flush=True)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--engine", default="bier_engine",
                        help="a cell whose copies the report names, where the top places it")
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--lyt", default=os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--markers", help="write every gap to this file, one a line")
    return parser.parse_args()


def read_layer_map(path, names):
    """The GDS layer and datatype of each named layer, from the platform's layer map"""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in names:
        match = re.search(rf"'{name} : (\d+)/(\d+)'", text)
        if match is None:
            fail(f"the layer map in {path} has no drawing layer {name}")
        found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def um(value, dbu):
    return f"{value * dbu:.3f}"


arguments = parse_arguments()
names = [name.strip() for name in arguments.layers.split(",") if name.strip()]
unknown = [name for name in names if name not in SPACING_NM]
if not names or unknown:
    fail(f"no spacing known for layers {unknown or names}; known: {', '.join(SPACING_NM)}")
if not os.path.isfile(arguments.gds):
    fail(f"missing file {arguments.gds}")
layers = read_layer_map(arguments.lyt, names)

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

# The copies of the engine, to say where a gap lies
engines = []
engine = layout.cell(arguments.engine)
if engine is not None and engine.cell_index() != top.cell_index():
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [engine.cell_index()]
    iterator.all_targets_enabled = False
    while not iterator.at_end():
        trans = iterator.trans() * iterator.inst_trans()
        engines.append(engine.bbox().transformed(trans))
        iterator.next()
engine_boxes = sorted(engines, key=lambda box: (box.left, box.bottom))
progress(f"{len(engine_boxes)} copies of {arguments.engine} in {top.name}, numbered from the west and then from the south")
for number, box in enumerate(engine_boxes):
    print(f"    copy {number} at ({um(box.left, dbu)}, {um(box.bottom, dbu)}; {um(box.right, dbu)}, {um(box.top, dbu)}) um")


def where(box):
    for number, engine_box in enumerate(engine_boxes):
        if engine_box.contains(box.p1) and engine_box.contains(box.p2):
            left = box.left - engine_box.left
            return f"in copy {number} of {arguments.engine} ({um(left, dbu)} um from its west edge)"
        if engine_box.overlaps(box) or engine_box.touches(box):
            return f"across the edge of copy {number} of {arguments.engine}"
    return f"in {top.name}"


gaps = []
for name in names:
    layer, datatype = layers[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{arguments.gds} has no layer {layer}/{datatype} ({name})")
    region = db.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    if shapes == 0:
        fail(f"{top.name} holds no {name} shapes ({layer}/{datatype})")
    region.merge()
    limit = round(SPACING_NM[name] / 1000.0 / dbu)
    # space_check measures between polygons and inside each (notches), both edges of any length;
    # the pairs that meet at one place (the two edge pairs of a corner) count as one gap
    pairs = region.space_check(limit, False, db.Metrics.Euclidian)
    places = db.Region()
    for pair in pairs.each():
        places.insert(pair.bbox().enlarged(1, 1))
    places.merge()
    progress(f"{name} ({layer}/{datatype}): {shapes} shapes, {region.count()} merged, {places.count()} gaps "
             f"under {SPACING_NM[name]} nm")
    if places.is_empty():
        continue
    # the full lengths of the edges at each gap, from the polygons that meet the gaps alone
    edges = region.interacting(places).edges()
    place_boxes = [polygon.bbox() for polygon in places.each()]

    def full_length(edge):
        for candidate in edges.interacting(db.Edges([edge])).each():
            if candidate.contains(edge.p1) and candidate.contains(edge.p2):
                return candidate.length() * dbu
        return edge.length() * dbu

    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        place = next(candidate for candidate in place_boxes if candidate.contains(box.p1) and candidate.contains(box.p2))
        key = (place.left, place.bottom, place.right, place.top)
        distance = pair.distance() * dbu * 1000.0
        if key not in found or distance < found[key][1]:
            found[key] = (name, distance, place, full_length(pair.first), full_length(pair.second))
    gaps.extend(found.values())

gaps.sort(key=lambda gap: (gap[0], gap[2].left, gap[2].bottom))
lines = []
for name, distance, box, first, second in gaps:
    centre = box.center()
    lines.append(f"{name} gap {distance:.1f} nm at ({um(centre.x, dbu)}, {um(centre.y, dbu)}) um, "
                 f"edges {first * 1000:.0f} and {second * 1000:.0f} nm long, {where(box)}")
for line in lines[:LISTED]:
    print(f"    {line}")
if len(lines) > LISTED:
    print(f"    and {len(lines) - LISTED} more")
if arguments.markers:
    with open(arguments.markers, "w") as handle:
        for line in lines:
            handle.write(line + "\n")

summary = ", ".join(f"{name} {sum(1 for gap in gaps if gap[0] == name)}" for name in names)
if gaps:
    print(f"METAL GAPS FAIL: {len(gaps)} gaps under the smallest spacing in {top.name} ({summary})")
    sys.exit(1)
print(f"METAL GAPS PASS: no gap under the smallest spacing on {', '.join(names)} in {top.name}")
