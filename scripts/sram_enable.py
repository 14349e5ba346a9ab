#!/usr/bin/env python3
import argparse
import re
import sys

import pending

KEY = "kediri_doa_sram_enable"
MARGIN = 1.02
MACROS = 12

WINDOW = re.compile(r"^SRAM window ([0-9.]+) ([0-9.]+) cycles (\d+)$")
COUNT = re.compile(r"^SRAM (u_\w+) enabled (\d+) busy (\d+)$")


def fail(message):
    print(f"sram-enable FAIL: cannot judge, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--key", default=KEY, help="the row of this check in the pending list")
parser.add_argument("log", help="the counting run's log")
arguments = parser.parse_args()

try:
    with open(arguments.log) as log:
        lines = log.read().splitlines()
except OSError as error:
    fail(str(error))

# COUNTS
window = None
counts = {}
for line in lines:
    if line.startswith("BENCH FAIL"):
        fail(line)
    if not line.startswith("SRAM "):
        continue
    match = WINDOW.match(line)
    if match:
        window = match.groups()
        continue
    match = COUNT.match(line)
    if not match:
        fail(f"unparsed line: {line}")
    counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))

if "BENCH PASS" not in lines:
    fail(f"{arguments.log} has no BENCH PASS")
if window is None:
    fail(f"{arguments.log} has no SRAM window line")
if len(counts) != MACROS:
    fail(f"{arguments.log} gives {len(counts)} of {MACROS} macros")
if int(window[2]) == 0:
    fail("the window holds no clock cycle")

# JUDGEMENT
print(f"quarter-rate window {window[0]} to {window[1]} ns, {window[2]} cycles")
print(f"{'macro':<18}{'enabled':>9}{'busy':>9}{'ratio':>8}")
misses = []
for name, (enabled, busy) in counts.items():
    ratio = enabled / busy if busy else float("inf") if enabled else 0.0
    miss = enabled > busy * MARGIN
    print(f"{name:<18}{enabled:>9}{busy:>9}{ratio:>8.3f}{'  over' if miss else ''}")
    if miss:
        misses.append(name)

worst = max(counts, key=lambda name: counts[name][0] / max(counts[name][1], 0.5))
enabled, busy = counts[worst]
summary = f"highest {worst} with {enabled} enabled against {busy} busy cycles"

if misses:
    pending.update(arguments.key, f"{len(misses)} of {MACROS} macros enabled beyond busy x {MARGIN} "
                                  f"in the quarter-rate run, {summary}")
    print(f"sram-enable FAIL: {len(misses)} of {MACROS} macros enabled beyond busy x {MARGIN}, {summary}")
    sys.exit(1)

pending.update(arguments.key, None)
print(f"sram-enable PASS: every macro within busy x {MARGIN}, {summary}")
