#!/usr/bin/env python3
"""Engine placement in the merged GDS"""

import argparse
import os
import re
import sys

import klayout.db as db

# DEF orientation as KLayout's rotation (quarter turns) and mirror at the x axis first
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"gds placement: ERROR {message}")
    sys.exit(2)


def read_lef_macro(path, macro):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    use = {}
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                inside = words[:2] == ["MACRO", macro]
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == [macro]:
                break
            if pin is None:
                if keyword == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif keyword == "FOREIGN" and any(float(value) != 0.0 for value in words[2:4] if value != ";"):
                    fail(f"{path}:{number}: FOREIGN with an offset, which this check does not read")
                elif keyword == "PIN":
                    pin = words[1]
                    pins[pin] = []
                    layer = None
                elif keyword == "OBS":
                    pin = ""
                continue
            if keyword == "END" and words[1:2] == [pin]:
                pin = None
            elif pin == "" and keyword == "END":
                pin = None
            elif pin == "":
                continue
            elif keyword == "USE":
                use[pin] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    fail(f"{path}:{number}: RECT of pin {pin} before any LAYER")
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                fail(f"{path}:{number}: pin {pin} has a {keyword}, which this check does not read")
    if not inside:
        fail(f"{path} has no MACRO {macro}")
    if size is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    empty = [name for name, rects in pins.items() if not rects]
    if empty:
        fail(f"{path}: pins without shapes: {', '.join(empty[:5])}")
    return size, origin, pins, use


def read_def_components(path, macro):
    units = None
    components = []
    statement = ""
    state = "head"
    with open(path) as handle:
        for line in handle:
            if state == "head":
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    state = "components"
                continue
            if line.startswith("END COMPONENTS"):
                state = "done"
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] != macro:
                continue
            match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not match:
                fail(f"{path}: cannot read the placement of {words[1]}")
            status, x, y, orient = match.groups()
            if orient not in ORIENTATIONS:
                fail(f"{path}: {words[1]} has orientation {orient}")
            components.append((words[1], status, int(x), int(y), orient))
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if state != "done":
        fail(f"{path}: COMPONENTS section not found or not closed")
    return units, components


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for layer_map in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
            names[name] = (int(layer), int(datatype))
    if not names:
        fail(f"{path} has no layer map")
    return names


def describe(trans, dbu):
    code = ("m" if trans.is_mirror() else "r") + str(trans.angle)
    return f"{code} ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}, {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="bier_engine")
    parser.add_argument("--top")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                      "KLayout", "asap7.lyt"))
    parser.add_argument("--plant", choices=("shift", "mirror"))
    parser.add_argument("--plant-instance", default="u_engine_4")
    parser.add_argument("--plant-out")
    return parser.parse_args()


arguments = parse_arguments()
for path in (arguments.gds, arguments.def_file, arguments.lef, arguments.lyt):
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the abstract, the placements and the layer map
size, origin, pins, use = read_lef_macro(arguments.lef, arguments.macro)
units, components = read_def_components(arguments.def_file, arguments.macro)
layer_map = read_layer_map(arguments.lyt)
if not components:
    fail(f"{arguments.def_file} places no {arguments.macro}")
print(f"gds placement: {arguments.macro} {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, "
      f"{len(components)} instances in {arguments.def_file}")

layout = db.Layout()
layout.read(arguments.gds)
dbu = layout.dbu
scale = round(1.0 / (dbu * units))
if abs(scale * dbu * units - 1.0) > 1e-9:
    fail(f"DEF units {units} per um do not divide the GDS grid of {dbu} um")
tops = [cell for cell in layout.top_cells()]
top = layout.cell(arguments.top) if arguments.top else (tops[0] if len(tops) == 1 else None)
if top is None:
    fail(f"{arguments.gds}: top cell not found among {[cell.name for cell in tops]}")
macro_cell = layout.cell(arguments.macro)
if macro_cell is None:
    fail(f"{arguments.gds} has no cell {arguments.macro}")
print(f"gds placement: read {arguments.gds}, top {top.name}, grid {dbu} um")


def to_dbu(value):
    scaled = value / dbu
    if abs(scaled - round(scaled)) > 1e-6:
        fail(f"{value} um is off the GDS grid")
    return int(round(scaled))


lef_box = db.Box(to_dbu(-origin[0]), to_dbu(-origin[1]), to_dbu(size[0] - origin[0]), to_dbu(size[1] - origin[1]))


def expected_trans(x, y, orient):
    rotation, mirror = ORIENTATIONS[orient]
    turn = db.Trans(rotation, mirror, 0, 0)
    corner = lef_box.transformed(turn)
    return db.Trans(rotation, mirror, x * scale - corner.left, y * scale - corner.bottom)


# Collect the macro's references in the top cell
references = []
for instance in top.each_inst():
    if instance.cell_index != macro_cell.cell_index():
        continue
    if instance.is_complex():
        fail(f"a reference of {arguments.macro} is magnified or turned off the quarter turns: {instance.cplx_trans}")
    references.extend(instance.cell_inst.each_trans())
nested = [layout.cell(index).name for index in macro_cell.each_parent_cell() if index != top.cell_index()]
if nested:
    fail(f"{arguments.macro} is also placed inside {', '.join(nested)}")

# Plant a fault in a copy and stop
if arguments.plant:
    if not arguments.plant_out:
        fail("--plant needs --plant-out")
    chosen = [component for component in components if component[0] == arguments.plant_instance]
    if not chosen:
        fail(f"{arguments.plant_instance} is not placed in the DEF")
    name, _, x, y, orient = chosen[0]
    want = expected_trans(x, y, orient)
    for instance in top.each_inst():
        if instance.cell_index == macro_cell.cell_index() and instance.trans == want:
            if arguments.plant == "shift":
                planted = db.Trans(want.angle // 90, want.is_mirror(), want.disp.x, want.disp.y + to_dbu(0.036))
            else:
                rotation, mirror = want.angle // 90, not want.is_mirror()
                corner = lef_box.transformed(db.Trans(rotation, mirror, 0, 0))
                placed = lef_box.transformed(want)
                planted = db.Trans(rotation, mirror, placed.left - corner.left, placed.bottom - corner.bottom)
            instance.trans = planted
            break
    else:
        fail(f"no reference of {arguments.macro} sits where the DEF places {name}")
    layout.write(arguments.plant_out)
    print(f"gds placement: planted {arguments.plant} on {name}: {describe(want, dbu)} -> {describe(planted, dbu)}, "
          f"wrote {arguments.plant_out}")
    sys.exit(0)


# The macro's own pins, boundary, labels and drawing metal, in its frame
def layer_index(name):
    if name not in layer_map:
        fail(f"layer {name} is not in {arguments.lyt}")
    return layout.find_layer(*layer_map[name])


pin_boxes = {}
unnamed = 0
for lef_layer in sorted({layer for rects in pins.values() for layer, _ in rects}):
    index = layer_index(f"{lef_layer}.PIN")
    if index is None:
        fail(f"the GDS has no {lef_layer}.PIN shapes")
    for shape in macro_cell.shapes(index).each():
        name = shape.property(1)
        if name is None:
            unnamed += 1
            continue
        pin_boxes.setdefault((str(name), lef_layer), set()).add(shape.bbox())
if unnamed:
    fail(f"{unnamed} pin shapes of {arguments.macro} carry no net name")
labels = {}
for lef_layer in sorted({layer for rects in pins.values() for layer, _ in rects}):
    index = layer_index(f"{lef_layer}.LABEL")
    if index is None:
        continue
    for shape in macro_cell.shapes(index).each():
        if shape.is_text():
            labels.setdefault((shape.text_string, lef_layer), []).append(shape.text_pos)
metal = {}
for lef_layer in sorted({layer for name, rects in pins.items() if use.get(name) in SUPPLY_USES for layer, _ in rects}):
    index = layer_index(lef_layer)
    if index is None:
        fail(f"the GDS has no {lef_layer} shapes")
    metal[lef_layer] = db.Region(macro_cell.begin_shapes_rec(index))
    metal[lef_layer].merge()
boundary_index = layer_index("DIEAREA")
boundary = db.Region(macro_cell.shapes(boundary_index)).bbox() if boundary_index is not None else db.Box()
if boundary.empty():
    boundary = macro_cell.bbox()
    print("gds placement: note: the macro has no DIEAREA shape, so its bounding box stands for its boundary")
failures = 0
if boundary != lef_box:
    print(f"gds placement: the macro's GDS boundary {box_text(boundary, dbu)} differs from the LEF's "
          f"{box_text(lef_box, dbu)}")
    failures += 1

# Pair each DEF instance with a reference
unpaired = list(references)
pairs = []
for name, _, x, y, orient in components:
    want = expected_trans(x, y, orient)
    if want in unpaired:
        unpaired.remove(want)
        pairs.append((name, orient, want, want))
    else:
        pairs.append((name, orient, want, None))
placed = {name: lef_box.transformed(want) for name, _, want, _ in pairs}
x_of = {name: x / units for name, _, x, _, _ in components}
y_of = {name: y / units for name, _, _, y, _ in components}
for position, (name, orient, want, have) in enumerate(pairs):
    if have is None and unpaired:
        best = max(unpaired, key=lambda trans: (lef_box.transformed(trans) & placed[name]).area())
        if (lef_box.transformed(best) & placed[name]).area() > 0:
            unpaired.remove(best)
            pairs[position] = (name, orient, want, best)

# Compare each instance
for name, orient, want, have in pairs:
    problems = []
    if have is None:
        print(f"{name:12} DEF {orient:2} ({x_of[name]:.3f}, {y_of[name]:.3f}) = {describe(want, dbu)}: "
              f"no reference of {arguments.macro} in the GDS")
        failures += 1
        continue
    if have != want:
        if have.is_mirror() != want.is_mirror() or have.angle != want.angle:
            problems.append(f"turned {describe(have, dbu)} where the DEF gives {describe(want, dbu)}")
        elif have.disp != want.disp:
            delta = have.disp - want.disp
            problems.append(f"origin off by ({delta.x * dbu:.3f}, {delta.y * dbu:.3f}) um")
    if boundary.transformed(have) != placed[name]:
        problems.append(f"boundary {box_text(boundary.transformed(have), dbu)} against the DEF's "
                        f"{box_text(placed[name], dbu)}")

    # Each LEF pin shape, placed as the DEF says, must be a pin shape of the same name in the GDS
    local = have.inverted() * want
    supply_checked = supply_bad = signal_checked = signal_bad = label_bad = 0
    examples = []
    for pin, rects in sorted(pins.items()):
        supply = use.get(pin) in SUPPLY_USES
        expected_boxes = []
        for lef_layer, rect in rects:
            box = db.Box(*(to_dbu(value) for value in rect)).transformed(local)
            expected_boxes.append((lef_layer, box))
            found = box in pin_boxes.get((pin, lef_layer), ())
            if supply:
                covered = (db.Region(box) - metal[lef_layer]).is_empty()
                supply_checked += 1
                if not (found and covered):
                    supply_bad += 1
                    missing = [text for text, bad in (("no pin shape", not found), ("no metal", not covered)) if bad]
                    examples.append(f"{pin} {lef_layer} {box_text(box.transformed(have), dbu)} has "
                                    f"{' and '.join(missing)}")
            else:
                signal_checked += 1
                if not found:
                    signal_bad += 1
                    examples.append(f"{pin} {lef_layer} {box_text(box.transformed(have), dbu)} has no pin shape")
        # A label with the pin's name must lie on one of its shapes
        named = [point for lef_layer, _ in rects for point in labels.get((pin, lef_layer), [])]
        if not any(box.contains(point) for point in named for _, box in expected_boxes):
            label_bad += 1
            examples.append(f"label {pin} not on its pin")
    if supply_bad:
        problems.append(f"{supply_bad} of {supply_checked} supply pin shapes missing or without metal")
    if signal_bad:
        problems.append(f"{signal_bad} of {signal_checked} signal pin shapes missing")
    if label_bad:
        problems.append(f"{label_bad} of {len(pins)} pin labels off their pins")
    verdict = "ok" if not problems else "MISMATCH"
    print(f"{name:12} DEF {orient:2} ({x_of[name]:.3f}, {y_of[name]:.3f}) = {describe(want, dbu)}  "
          f"GDS {describe(have, dbu)}  supply {supply_checked - supply_bad}/{supply_checked}  "
          f"signal {signal_checked - signal_bad}/{signal_checked}  labels {len(pins) - label_bad}/{len(pins)}  {verdict}")
    for problem in problems:
        print(f"    {problem}")
    for example in examples[:4]:
        print(f"    e.g. {example}")
    failures += bool(problems)

for trans in unpaired:
    print(f"extra reference of {arguments.macro} at {describe(trans, dbu)}, placed by no DEF instance")
    failures += 1

if failures:
    print(f"GDS PLACEMENT FAIL: {failures} of {len(components)} instances or references differ")
    sys.exit(1)
print(f"GDS PLACEMENT PASS: {len(components)} instances of {arguments.macro} match the DEF")
