"""Hand-off GDS against the hand-off abstract: outline and pin labels (run with KLayout's Python module)."""

import os
import re
import sys

import klayout.db as db

views = os.environ["HANDOFF_DIR"]
check_dir = os.environ["HANDOFF_CHECK_DIR"]
layer_file = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")

# Layer numbers
# The flow streams the GDS with the layer map of the kit's KLayout technology, so we read the same map.
with open(layer_file) as handle:
    technology = handle.read()
lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S)
if not lefdef:
    sys.exit(f"handoff_check_gds: no LEF/DEF layer map in {layer_file}")
layers = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef.group(1)):
    layers[name] = (int(number), int(datatype))
for name in ("DIEAREA", "M4.LABEL", "M5.LABEL", "M7.LABEL", "M9.LABEL"):
    if name not in layers:
        sys.exit(f"handoff_check_gds: layer {name} missing from the layer map")

# Abstract as OpenROAD read it
size = None
pins = {}
with open(os.path.join(check_dir, "lef.tsv")) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle]
if not rows or rows[-1] != ["end"]:
    sys.exit("handoff_check_gds: lef.tsv is incomplete")
for row in rows[:-1]:
    if row[0] == "macro":
        size = (float(row[2]), float(row[3]))
    elif row[0] == "shape":
        name, layer = row[1], row[4]
        box = tuple(float(value) for value in row[6:10])
        pins.setdefault(name, []).append((layer, box))
    elif row[0] != "fault":
        sys.exit(f"handoff_check_gds: unknown line in lef.tsv: {row}")
if size is None or not pins:
    sys.exit("handoff_check_gds: lef.tsv holds no macro or no pins")

layout = db.Layout()
layout.read(os.path.join(views, "finch_dec.gds"))
tops = layout.top_cells()
faults = []
if [cell.name for cell in tops] != ["finch_dec"]:
    sys.exit(f"handoff_check_gds: top cells {[cell.name for cell in tops]}, expected finch_dec alone")
top = tops[0]
resolution = 0.001

# Outline
die_index = layout.find_layer(*layers["DIEAREA"])
outline = top.dbbox_per_layer(die_index) if die_index is not None else db.DBox()
bounds = top.dbbox()
print(f"handoff_check_gds: outline {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f},"
      f" LEF SIZE {size[0]:.3f} BY {size[1]:.3f}")
print(f"handoff_check_gds: all layers {bounds.left:.3f} {bounds.bottom:.3f} {bounds.right:.3f} {bounds.top:.3f}")
expected = (0.0, 0.0, size[0], size[1])
measured = (outline.left, outline.bottom, outline.right, outline.top)
if outline.empty() or any(abs(a - b) > resolution for a, b in zip(measured, expected)):
    faults.append(f"outline {measured} differs from the LEF box {expected}")
if not outline.empty() and not bounds.inside(outline.enlarged(resolution, resolution)):
    faults.append(f"layout extends beyond the outline: {bounds}")

# Pin labels
# Each LEF pin needs a text of its name on its layer's label layer, at a point inside one of its LEF shapes.
labels = {}
label_count = 0
for layer_name, (number, datatype) in layers.items():
    if not layer_name.endswith(".LABEL"):
        continue
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((layer_name[:-6], text.x, text.y))
        label_count += 1

matched = 0
for name, shapes in sorted(pins.items()):
    found = labels.get(name, [])
    inside = [
        (layer, x, y) for layer, x, y in found
        for pin_layer, (x0, y0, x1, y1) in shapes
        if layer == pin_layer and x0 - resolution <= x <= x1 + resolution and y0 - resolution <= y <= y1 + resolution
    ]
    if inside:
        matched += 1
    elif found:
        faults.append(f"{name}: label at {found[0]} lies on no LEF shape of the pin ({shapes[0][0]} {shapes[0][1]})")
    else:
        faults.append(f"{name}: no label")
extra = sorted(set(labels) - set(pins))
for name in extra:
    faults.append(f"{name}: label without a LEF pin")
print(f"handoff_check_gds: {len(pins)} LEF pins, {label_count} labels, {matched} pins labelled inside their shape")

with open(os.path.join(check_dir, "gds.tsv"), "w") as handle:
    handle.write("outline\t" + "\t".join(f"{value:.3f}" for value in measured) + "\n")
    handle.write(f"labels\t{len(pins)}\t{label_count}\t{matched}\n")
    for fault in faults:
        handle.write(f"fault\t{fault}\n")
    handle.write("end\n")
for fault in faults[:20]:
    print(f"handoff_check_gds: {fault}")
if faults:
    sys.exit(f"handoff_check_gds: {len(faults)} faults")
print(f"handoff_check_gds: wrote {check_dir}/gds.tsv")
