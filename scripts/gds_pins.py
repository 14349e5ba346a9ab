#!/usr/bin/env python3
"""Compares the top cell of a GDS with the LEF abstract of the same block."""
import argparse
import sys

import klayout.db as db

from lef_abstract import LefError, read_macro

TOLERANCE_UM = 0.005


def fail(message):
    print(f"gds-pins FAIL: {message}")
    sys.exit(1)


def read_layer_map(path):
    """Pin and label layers by LEF layer name, from the platform's map file."""
    pins = {}
    labels = {}
    try:
        with open(path) as source:
            for line in source:
                words = line.split("#", 1)[0].split()
                if len(words) != 4:
                    continue
                name, purposes, layer, datatype = words
                if name == "NAME" and purposes.endswith("/PIN"):
                    labels[purposes[:-4]] = (int(layer), int(datatype))
                elif purposes == "PIN,LEFPIN":
                    pins[name] = (int(layer), int(datatype))
    except OSError as error:
        fail(str(error))
    if not pins or not labels:
        fail(f"{path} gives no pin or label layers")
    return pins, labels


parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="layer map of the platform")
parser.add_argument("gds")
parser.add_argument("lef")
args = parser.parse_args()

try:
    macro = read_macro(args.lef)
except LefError as error:
    fail(str(error))
pin_layers, label_layers = read_layer_map(args.map)

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
misses = []

# NAME AND OUTLINE
if top.name != macro["name"]:
    misses.append(f"top cell {top.name}, LEF macro {macro['name']}")
ox, oy = macro["origin"]
width, height = macro["size"]
expected = (-ox, -oy, width - ox, height - oy)
box = top.dbbox()
found = (box.left, box.bottom, box.right, box.top)
if any(abs(a - b) > TOLERANCE_UM for a, b in zip(found, expected)):
    misses.append("bounding box " + " ".join(f"{value:g}" for value in found)
                  + " against the LEF's " + " ".join(f"{value + 0:g}" for value in expected))


# LABELS AND PIN SHAPES
def layer_index(number_and_type):
    return layout.find_layer(db.LayerInfo(*number_and_type))


labels = {}
for name, number_and_type in label_layers.items():
    index = layer_index(number_and_type)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            labels.setdefault(text.string, []).append((name, text.x, text.y))

# Only the top cell's own shapes count. The cells below carry pin shapes of
# their own on the same layers, and a recursive walk through all of them takes
# half an hour.
pin_regions = {}
for name, number_and_type in pin_layers.items():
    index = layer_index(number_and_type)
    if index is not None:
        pin_regions[name] = db.Region(top.shapes(index))


def inside(rect, layer, x, y):
    return rect[0] == layer and rect[1] - TOLERANCE_UM <= x <= rect[3] + TOLERANCE_UM \
        and rect[2] - TOLERANCE_UM <= y <= rect[4] + TOLERANCE_UM


unlabelled = []
off_shape = []
uncovered = []
for name, pin in macro["pins"].items():
    rects = [(layer, x0 + ox, y0 + oy, x1 + ox, y1 + oy) for layer, x0, y0, x1, y1 in pin["rects"]]
    found_labels = labels.get(name, [])
    if not found_labels:
        unlabelled.append(name)
    elif not all(any(inside(rect, *label) for rect in rects) for label in found_labels):
        off_shape.append(name)
    for layer, x0, y0, x1, y1 in rects:
        region = pin_regions.get(layer)
        shape = db.Region(db.DBox(x0, y0, x1, y1).to_itype(dbu))
        if region is None or not (shape - region).is_empty():
            uncovered.append(f"{name} on {layer}")
extra = sorted(set(labels) - set(macro["pins"]))

for kind, names in (("LEF pins without a label", unlabelled),
                    ("labels outside their pin's shapes", off_shape),
                    ("LEF pin shapes without a pin shape in the GDS", uncovered),
                    ("labels of no LEF pin", extra)):
    if names:
        misses.append(f"{len(names)} {kind}, such as {', '.join(names[:5])}")

# VERDICT
supplies = sum(1 for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND"))
label_count = sum(len(found) for found in labels.values())
print(f"top cell {top.name}, bounding box {found[0]:g} {found[1]:g} {found[2]:g} {found[3]:g} um")
print(f"LEF {macro['name']}, size {width:g} x {height:g} um, origin {ox:g} {oy:g}, "
      f"{len(macro['pins']) - supplies} signal and {supplies} supply pins")
print(f"GDS labels: {label_count} on {len(labels)} names")
if misses:
    fail("; ".join(misses))
print(f"gds-pins PASS: outline and all {len(macro['pins'])} pins agree")
