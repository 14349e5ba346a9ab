#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RUN = re.compile(r"^\+\w+(=\S+)?$")


def fail(message):
    print(f"patched_design.py: {message}", file=sys.stderr)
    sys.exit(1)


def moved(path, sources):
    """The patched copy of a file of rtl/ or tb/, which must exist."""
    if not path.startswith(("rtl/", "tb/")):
        return path
    copy = os.path.join(sources, path)
    if not os.path.isfile(copy):
        fail(f"{copy} is missing from the patched sources")
    return copy


def read_runs(path):
    runs = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        bad = [word for word in words if not RUN.match(word)]
        if bad:
            fail(f"{path}:{number}: '{bad[0]}' is not a plusarg")
        runs.append(" ".join(words))
    if not runs:
        fail(f"{path} lists no run")
    return runs


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the release's design file")
parser.add_argument("--sources", required=True, help="the folder that holds the patched rtl/ and tb/")
parser.add_argument("--runs", required=True, help="the new bench runs, one plusarg string a line")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock's period and target for a speed grade")
parser.add_argument("--sdc", action="append", default=[], help="the grade's flow constraints")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = design["files"]
    bench = design["bench"]
    bench_files = bench["files"]
    plusargs = bench["plusargs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{arguments.design}: {error!r}")

# SOURCES
design["files"] = [moved(path, arguments.sources) for path in files]
bench["files"] = [moved(path, arguments.sources) for path in bench_files]
if design["files"] == files:
    fail(f"{arguments.design} lists no file of rtl/")

# BENCH RUNS
# A run that repeats one of the release gives no new test and would be counted twice.
for run in read_runs(arguments.runs):
    if run in plusargs:
        fail(f"{arguments.runs}: '{run}' is already a run of the bench")
    plusargs.append(run)

# SPEED GRADE
clocks = {clock["port"]: clock for clock in design["clocks"]}
for item in arguments.clock:
    port, _, text = item.partition("=")
    try:
        period = float(text)
    except ValueError:
        fail(f"--clock {item}: no period in ns")
    if port not in clocks:
        fail(f"--clock {item}: {arguments.design} has no clock {port}")
    clocks[port]["period_ns"] = period
    clocks[port]["target_ns"] = period
if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc

with open(arguments.out + ".new", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(arguments.out + ".new", arguments.out)
