#!/usr/bin/env python3
"""Write the planted layouts of tests/cases/metal_gaps/cases.txt as GDS files

Prints one line a case: NAME GAPS PATH LAYERS, LAYERS being the metal layers that the case draws. Exit status 2 on a line that it cannot read.
"""

import argparse
import os
import re
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")


def fail(message):
    print(f"plant gaps: ERROR {message}", flush=True)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--cases", default="tests/cases/metal_gaps/cases.txt")
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", default=os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt"))
arguments = parser.parse_args()
with open(arguments.lyt) as handle:
    layer_map = {name: (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", handle.read())}
if not layer_map:
    fail(f"no metal layers in {arguments.lyt}")

cases = []
with open(arguments.cases) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            if words[0] == "case" and len(words) == 3:
                cases.append({"name": words[1], "gaps": int(words[2]), "rect": [], "sub": [], "place": None})
            elif words[0] in ("rect", "sub") and len(words) == 6 and cases:
                if words[1] not in layer_map:
                    fail(f"{arguments.cases}:{number}: no layer {words[1]} in the layer map")
                cases[-1][words[0]].append((words[1], *[int(word) for word in words[2:]]))
            elif words[0] == "place" and len(words) == 3 and cases:
                cases[-1]["place"] = (int(words[1]), int(words[2]))
            else:
                fail(f"{arguments.cases}:{number}: cannot read '{line.strip()}'")
        except ValueError:
            fail(f"{arguments.cases}:{number}: cannot read '{line.strip()}'")
if not cases:
    fail(f"no case in {arguments.cases}")

os.makedirs(arguments.out, exist_ok=True)
for case in cases:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(case["name"])

    def draw(cell, rects):
        for name, x1, y1, x2, y2 in rects:
            cell.shapes(layout.layer(*layer_map[name])).insert(db.Box(x1, y1, x2, y2))

    draw(top, case["rect"])
    if case["sub"]:
        if case["place"] is None:
            fail(f"case {case['name']} has sub rectangles and no place line")
        sub = layout.create_cell(case["name"] + "_sub")
        draw(sub, case["sub"])
        top.insert(db.CellInstArray(sub.cell_index(), db.Trans(*case["place"])))
    path = os.path.join(arguments.out, case["name"] + ".gds")
    layout.write(path)
    used = sorted({rect[0] for rect in case["rect"] + case["sub"]})
    print(f"{case['name']} {case['gaps']} {path} {','.join(used)}")
