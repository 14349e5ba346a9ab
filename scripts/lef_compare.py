#!/usr/bin/env python3
"""Compares the outline and pins of two LEF abstracts of one block."""
import argparse
import sys

from lef_abstract import LefError, read_macro

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the abstract that the SoC already holds")
parser.add_argument("candidate", help="the abstract that is to drop in for it")
parser.add_argument("--supplies", action="store_true", help="compare the supply pins' shapes too")
arguments = parser.parse_args()

try:
    reference = read_macro(arguments.reference)
    candidate = read_macro(arguments.candidate)
except LefError as error:
    sys.exit(f"lef_compare.py: {error}")

# OUTLINE
differences = []
for key in ("name", "size", "origin"):
    if reference[key] != candidate[key]:
        differences.append(f"{key} {reference[key]} against {candidate[key]}")

# PINS
# Pin order is the order of the pins in the abstract.
names = list(reference["pins"])
if names != list(candidate["pins"]):
    missing = sorted(set(names) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(names))
    differences.append(f"pin lists differ: {len(missing)} missing ({' '.join(missing[:5])}), "
                       f"{len(extra)} extra ({' '.join(extra[:5])})" if missing or extra else "pin order differs")
compared = 0
for name in names:
    if name not in candidate["pins"]:
        continue
    old = reference["pins"][name]
    new = candidate["pins"][name]
    if old["use"] in ("POWER", "GROUND") and not arguments.supplies:
        continue
    for key in ("direction", "use"):
        if old[key] != new[key]:
            differences.append(f"pin {name}: {key} {old[key]} against {new[key]}")
    if sorted(old["rects"]) != sorted(new["rects"]):
        differences.append(f"pin {name}: shapes {sorted(old['rects'])[:2]} against {sorted(new['rects'])[:2]}")
    compared += 1

for line in differences[:20]:
    print(line)
if differences:
    print(f"lef FAIL: {len(differences)} differences between {arguments.reference} and {arguments.candidate}")
    sys.exit(1)
size = "x".join(f"{value:g}" for value in reference["size"])
print(f"lef PASS: outline {size} um and {compared} pins in the same order, layers and shapes")
