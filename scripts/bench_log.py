#!/usr/bin/env python3
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)\s*$")
STOP = re.compile(r"^ACTIVITY stop ([0-9.]+) ns, (\d+) result words checked, (\d+) errors$")


def fail(message):
    print(f"bench log: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as log:
            return log.read().splitlines()
    except OSError as error:
        fail(str(error))


def figures(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def window(path, start, end):
    """Print the run's window in ns; the run must have passed."""
    lines = read(path)
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        fail(f"{path} has no BENCH PASS")
    found = figures(lines)
    for name in (start, end):
        if name not in found:
            fail(f"{path} prints no FIGURE {name}")
    if found[end] <= found[start]:
        fail(f"{path}: {end} {found[end]} is not after {start} {found[start]}")
    print(f"{found[start]:.3f} {found[end]:.3f}")


def stopped(path, end_ns, reference=None):
    """Check that an activity run reached its window end with no bench failure.
    Figures that both runs printed by then must agree with the reference run."""
    lines = read(path)
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        fail(f"{path}: {failures[0]}")
    stops = [STOP.match(line) for line in lines if line.startswith("ACTIVITY stop")]
    if len(stops) != 1 or stops[0] is None:
        fail(f"{path} did not reach the end of its window")
    stop_ns, words, errors = float(stops[0].group(1)), int(stops[0].group(2)), int(stops[0].group(3))
    if abs(stop_ns - float(end_ns)) > 0.001 or errors:
        fail(f"{path} stopped at {stop_ns} ns with {errors} errors")
    if reference:
        mine, theirs = figures(lines), figures(read(reference))
        for name, value in mine.items():
            if name in theirs and abs(theirs[name] - value) > 0.001:
                fail(f"{path}: FIGURE {name} {value} differs from {theirs[name]} in {reference}")
    print(f"activity run ended at {stop_ns:.3f} ns, {words} result words checked")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "window":
        window(*sys.argv[2:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "stopped":
        stopped(*sys.argv[2:])
    else:
        fail("usage: bench_log.py window LOG START END | stopped LOG END_NS [REFERENCE_LOG]")
