#!/usr/bin/env python3
"""Planted n-well faults, written only under build/"""

import argparse
import os
import re
import sys

import klayout.db as db

TAP = re.compile(r"^TAPCELL_ASAP7_75t_\w+$")
NWELL = (1, 0)
FAULTS = ("extra-well", "engine-taps", "no-taps", "no-nwell", "no-engines")


def fail(message):
    print(f"plant wells: ERROR {message}", flush=True)
    sys.exit(2)


def delete_instances(cells, wanted):
    deleted = 0
    for cell in cells:
        doomed = [instance for instance in cell.each_inst() if wanted(instance.cell)]
        for instance in doomed:
            deleted += instance.size()
            instance.delete()
    return deleted


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/bier_fwd/6_final.gds")
parser.add_argument("--top", default="bier_fwd")
parser.add_argument("--engine", default="bier_engine")
parser.add_argument("--fault", required=True, choices=FAULTS)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Refuse to write anywhere but build/, and never over the input
build = os.path.realpath("build")
out = os.path.realpath(arguments.out)
if not out.startswith(build + os.sep):
    fail(f"{arguments.out} is not under build/")
if out == os.path.realpath(arguments.gds):
    fail("the output would overwrite the input")
if not os.path.isfile(arguments.gds):
    fail(f"missing file {arguments.gds}")

layout = db.Layout()
layout.read(arguments.gds)
dbu = layout.dbu
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")
print(f"plant wells: read {arguments.gds}, top {top.name}", flush=True)
nwell = layout.find_layer(*NWELL)
if nwell is None:
    fail(f"{arguments.gds} has no {NWELL[0]}/{NWELL[1]} layer")

# Add one well strip in the top cell, outside the engines and clear of every n-well by a grid step, so
# that no tap can reach it and it merges with nothing
if arguments.fault == "extra-well":
    width, height = int(2.0 / dbu), int(0.27 / dbu)
    engines = [instance.bbox() for instance in top.each_inst() if instance.cell.name == arguments.engine]
    area = top.bbox()
    step = int(5.0 / dbu)
    placed = None
    for x in range(area.left + step, area.right - width, step):
        for y in range(area.bottom + step, area.top - height, step):
            box = db.Box(x, y, x + width, y + height)
            if any(engine.touches(box) for engine in engines):
                continue
            if top.begin_shapes_rec_touching(nwell, box.enlarged(1, 1)).at_end():
                placed = box
                break
        if placed:
            break
    if placed is None:
        fail(f"found no free place for a well strip in {top.name}")
    top.shapes(nwell).insert(placed)
    print(f"plant wells: added an n-well ({placed.left * dbu:.3f}, {placed.bottom * dbu:.3f}; "
          f"{placed.right * dbu:.3f}, {placed.top * dbu:.3f}) um to {top.name}")

# Remove the taps of the engine cell. Every engine instance shares that cell, so all of them lose their
# taps at once.
if arguments.fault == "engine-taps":
    engine = layout.cell(arguments.engine)
    if engine is None:
        fail(f"{arguments.gds} has no cell {arguments.engine}")
    deleted = delete_instances([engine], lambda cell: TAP.match(cell.name))
    if not deleted:
        fail(f"{arguments.engine} places no tap")
    print(f"plant wells: removed {deleted} taps from {arguments.engine}, which every engine instance shares")

# Remove every tap at every level
if arguments.fault == "no-taps":
    deleted = delete_instances(list(layout.each_cell()), lambda cell: TAP.match(cell.name))
    print(f"plant wells: removed {deleted} taps from every cell")

# Clear the n-well layer in every cell
if arguments.fault == "no-nwell":
    layout.clear_layer(nwell)
    print(f"plant wells: cleared {NWELL[0]}/{NWELL[1]} in every cell")

# Remove the engine instances
if arguments.fault == "no-engines":
    deleted = delete_instances(list(layout.each_cell()), lambda cell: cell.name == arguments.engine)
    if not deleted:
        fail(f"{top.name} places no {arguments.engine}")
    print(f"plant wells: removed {deleted} instances of {arguments.engine}")

os.makedirs(os.path.dirname(out), exist_ok=True)
layout.write(arguments.out)
print(f"plant wells: wrote {arguments.out}", flush=True)
