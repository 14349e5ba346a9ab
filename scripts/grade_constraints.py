#!/usr/bin/env python3
"""Writes a speed grade's constraints from release 1.0's, or checks them."""
import argparse
import os
import re
import sys

MODES = ("func", "shift", "mbist")


def fail(message):
    print(f"grade_constraints.py: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    """The value as the constraints write it: 7.0, 6.6, 2.909."""
    digits = f"{float(text):.3f}".rstrip("0")
    return digits + "0" if digits.endswith(".") else digits


def convert(text, mode, old_period, period, old_bound, bound):
    """Each value that follows the core clock is replaced, and every
    replacement must find the count of lines it expects."""
    old_test = round(0.4 * old_period, 3)
    test = round(0.4 * period, 3)
    clock = re.compile(rf"^(create_clock -name clk -period ){re.escape(number(str(old_period)))}( )", re.M)
    bounds = re.compile(rf"^(set_max_delay ){re.escape(number(str(old_bound)))}( )", re.M)
    tests = re.compile(rf"^(set_(?:input|output)_delay \{{\*\}}\$core_clock -max ){re.escape(number(str(old_test)))}( )", re.M)
    steps = [(bounds, bound, None)]
    if mode != "shift":
        steps += [(clock, period, 1), (tests, test, 2)]
    if period == old_period and bound == old_bound:
        return text
    for pattern, value, expected in steps:
        text, count = pattern.subn(lambda match: f"{match.group(1)}{number(str(value))}{match.group(2)}", text)
        if count == 0 or (expected is not None and count != expected):
            fail(f"{mode}: '{pattern.pattern}' matched {count} lines, expected {expected or 'at least one'}")
    leftovers = [line for line in text.splitlines()
                 if re.search(rf"(?<![\d.]){re.escape(number(str(old_period)))}(?![\d])", line)
                 or (mode != "shift" and re.search(rf"(?<![\d.]){re.escape(number(str(old_test)))}(?![\d])", line))]
    if leftovers:
        fail(f"{mode}: values of the old clock are left: {leftovers[0]}")
    return text


# MODE SYNCHRONIZER
# Release 1.0 holds the synchronizer's output flop at the mode's value. Here
# mbist_mode is held at its port in test and left free in function, so that
# the flop's fan-out and its scan hop are timed.
MODE_SYNC_HOLD = re.compile(
    r"^# mbist_mode is used only behind its synchronizer, so the mode is held at the\n"
    r"# synchronizer's output flop\. The port and the first stage keep their own\n"
    r"# bounded path below\.\n"
    r"set_case_analysis (\d) \[get_pins u_mbist_mode_sync\.stable\*/Q\]\n", re.M)
MODE_SYNC_VALUE = {"func": "0", "shift": "0", "mbist": "1"}
MODE_SYNC_PORT = {
    "func": "",
    "shift": ("# Scan shift: mbist_mode is held low at the port. The synchronizer's flops\n"
              "# are on the chains, so their shift hops are timed for setup and hold.\n"
              "set_case_analysis 0 [get_ports mbist_mode]\n"),
    "mbist": ("# Memory BIST: mbist_mode is held high at the port. Its synchronizer's\n"
              "# fan-out is timed as in function.\n"
              "set_case_analysis 1 [get_ports mbist_mode]\n"),
}
MODE_SYNC_BOUND = re.compile(
    r"^# mbist_mode changes at any time and enters the clk domain through its\n"
    r"# synchronizer\.\n"
    r"(set_max_delay \S+ -ignore_clock_latency -from \[get_ports mbist_mode\]\n"
    r"set_false_path -hold -from \[get_ports mbist_mode\]\n)", re.M)


def mode_sync_bound(match, mode):
    """Function keeps the port's bound. Shift and BIST hold the port, where
    the bound would match no path, so it is dropped."""
    if mode != "func":
        return ""
    return ("# mbist_mode changes at any time and enters the clk domain through its\n"
            "# synchronizer. The synchronizer's output launches ordinary clk paths.\n" + match.group(1))


def free_mode_sync(text, mode):
    """Moves the mode's case analysis from the synchronizer to the port."""
    holds = MODE_SYNC_HOLD.findall(text)
    if holds != [MODE_SYNC_VALUE[mode]]:
        fail(f"{mode}: expected one case analysis of {MODE_SYNC_VALUE[mode]} on u_mbist_mode_sync, found {holds}")
    text = MODE_SYNC_HOLD.sub(lambda match: MODE_SYNC_PORT[mode], text)
    text, count = MODE_SYNC_BOUND.subn(lambda match: mode_sync_bound(match, mode), text)
    if count != 1:
        fail(f"{mode}: mbist_mode's bound matched {count} times, expected 1")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--source", default="constraints", help="release 1.0's constraints")
parser.add_argument("--out", required=True, help="the grade's constraints folder")
parser.add_argument("--old-period", type=float, default=7.272)
parser.add_argument("--period", type=float, required=True, help="core clock period (ns)")
parser.add_argument("--old-bound", type=float, default=7.0)
parser.add_argument("--bound", type=float, required=True, help="bound on crossings and asynchronous inputs (ns)")
parser.add_argument("--check", action="store_true", help="compare with the files in --out and write nothing")
parser.add_argument("--target", default="150", help="suffix of the make target that writes them")
arguments = parser.parse_args()

stale = []
for mode in MODES:
    source = os.path.join(arguments.source, f"{mode}.sdc")
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    clock = f"clk at {number(str(arguments.period))} ns,"
    header = (f"# Generated by scripts/grade_constraints.py from {source}: {clock}\n"
              f"# crossings bounded by {number(str(arguments.bound))} ns. Edit the source and run make constraints-{arguments.target}.\n")
    text = convert(text, mode, arguments.old_period, arguments.period, arguments.old_bound, arguments.bound)
    result = header + free_mode_sync(text, mode)
    target = os.path.join(arguments.out, f"{mode}.sdc")
    if arguments.check:
        try:
            with open(target) as handle:
                if handle.read() != result:
                    stale.append(target)
        except OSError:
            stale.append(target)
        continue
    os.makedirs(arguments.out, exist_ok=True)
    with open(target, "w") as handle:
        handle.write(result)

if stale:
    fail(f"{', '.join(stale)} differ from what the generator writes")
print(f"grade constraints {'match' if arguments.check else 'written'}: {arguments.out}")
