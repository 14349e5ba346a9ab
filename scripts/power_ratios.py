#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import pending

KEY = "kediri_doa_power_ratios"
LIMITS = {"idle": 0.15, "quarter": 0.40}

ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                 r"([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+[0-9.]+%$")


def fail(message):
    print(f"power-ratios FAIL: cannot judge, {message}")
    sys.exit(1)


def cell_power(path):
    """Standard-cell power in watts: the total without macros and pads."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    groups = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - groups.keys()
    if missing:
        fail(f"{path} has no {', '.join(sorted(missing))} row")
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    if cells <= 0:
        fail(f"{path} gives {cells} W of standard-cell power")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--key", default=KEY, help="the row of this check in the pending list")
parser.add_argument("--idle-limit-mw", type=float,
                    help="the most idle standard-cell power, where the level has such a target")
parser.add_argument("stage")
parser.add_argument("reports", nargs=3, metavar="REPORT", help="full load, quarter rate and idle")
arguments = parser.parse_args()
stage = arguments.stage
power = {name: cell_power(path) for name, path in zip(("full_load", "quarter", "idle"), arguments.reports)}

# JUDGEMENT
note = "" if stage == "final" else f", estimate on the {stage} netlist (no routed netlist yet)"
print(f"standard-cell power, typical corner{note}")
for name in ("full_load", "quarter", "idle"):
    print(f"  {name:<10}{power[name] * 1e3:9.3f} mW")

figures = []
misses = []
for name, limit in LIMITS.items():
    ratio = power[name] / power["full_load"]
    figures.append(f"{name} {ratio:.1%} of full load (limit {limit:.0%})")
    if ratio > limit:
        misses.append(figures[-1])

limit_mw = arguments.idle_limit_mw
if limit_mw is not None:
    idle_mw = power["idle"] * 1e3
    figures.append(f"idle {idle_mw:.3f} mW (limit {limit_mw:.1f} mW)")
    if idle_mw > limit_mw:
        misses.append(figures[-1])
        print(f"idle standard-cell power {idle_mw:.3f} mW is over the {limit_mw:.1f} mW limit")

if misses:
    pending.update(arguments.key, "; ".join(misses) + note)
    print(f"power-ratios FAIL: {'; '.join(figures)}")
    sys.exit(1)

pending.update(arguments.key, None)
print(f"power-ratios PASS: {'; '.join(figures)}")
