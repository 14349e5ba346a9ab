#!/usr/bin/env python3
"""Prints the pins of a LEF abstract as reStructuredText tables, by side."""
import re
import sys

from lef_abstract import LefError, read_macro

TOLERANCE_UM = 0.005
SIDES = ("west", "south", "east", "north")


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touching = [name for name, hit in (("west", x0 <= TOLERANCE_UM), ("east", x1 >= width - TOLERANCE_UM),
                                       ("south", y0 <= TOLERANCE_UM), ("north", y1 >= height - TOLERANCE_UM)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


if len(sys.argv) != 2:
    sys.exit("usage: lef_pins.py LEF")
try:
    macro = read_macro(sys.argv[1])
except LefError as error:
    sys.exit(f"lef-pins: {error}")
width, height = macro["size"]

# SIGNAL PINS
# The bits of one bus on one side make one row, with their layers and the
# span of their centres along the edge.
groups = {}
for name, pin in macro["pins"].items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["rects"]) != 1:
        sys.exit(f"lef-pins: {name} has {len(pin['rects'])} shapes, one expected")
    rect = pin["rects"][0]
    side = side_of(rect, width, height)
    if side is None:
        sys.exit(f"lef-pins: {name} touches no single edge")
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    along = (rect[2] + rect[4]) / 2 if side in ("west", "east") else (rect[1] + rect[3]) / 2
    group = groups.setdefault((side, base), {"direction": pin["direction"], "bits": [], "along": [], "layers": {}})
    if bit is not None:
        group["bits"].append(bit)
    group["along"].append(along)
    group["layers"][rect[0]] = group["layers"].get(rect[0], 0) + 1

rows = []
counts = {side: 0 for side in SIDES}
for side in SIDES:
    for key in sorted((key for key in groups if key[0] == side), key=lambda key: min(groups[key]["along"])):
        group = groups[key]
        bits = sorted(group["bits"])
        label = f"``{key[1]}[{bits[-1]}:{bits[0]}]``" if bits else f"``{key[1]}``"
        if len(group["layers"]) == 1:
            layers = next(iter(group["layers"]))
        else:
            layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(group["layers"].items()))
        low, high = min(group["along"]), max(group["along"])
        span = f"{low:.2f}" if len(group["along"]) == 1 else f"{low:.2f} to {high:.2f}"
        rows.append([side, label, group["direction"].lower(), layers, span])
        counts[side] += len(group["along"])

print(table(["Side", "Pin", "Dir", "Layer", "Centre along the edge (um)"], rows, [9, 20, 8, 33, 30]))
print()
print("Pins by side: " + ", ".join(f"{side} {counts[side]}" for side in SIDES) + ".")
print()

# SUPPLY PINS
rows = []
for name, pin in macro["pins"].items():
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    for layer, x0, y0, x1, y1 in sorted(pin["rects"], key=lambda rect: (rect[2], rect[1])):
        rows.append([f"``{name}``", layer, f"{x0:.2f}, {y0:.2f}", f"{x1:.2f}, {y1:.2f}", f"{x1 - x0:g} x {y1 - y0:g}"])
print(table(["Rail", "Layer", "Lower left (um)", "Upper right (um)", "Size (um)"], rows, [10, 14, 22, 22, 14]))
