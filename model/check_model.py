#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doa_model as model
import gen_cases

CASE_FILES = ("steering.hex", "config.hex", "detections.hex", "expected.hex", "spectrum.hex", "count.hex",
              "scenes.txt")

# ACCURACY AGAINST THE FLOATING REFERENCE
BIN_TOLERANCE = 1
CLEAN_TOLERANCE_DB = 0.2
SATURATED_PEAK_TOLERANCE_DB = 1.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# GENERATED FILES

def check_regeneration(folder):
    missing = [name for name in CASE_FILES if not os.path.isfile(os.path.join(folder, name))]
    for name in missing:
        fail("%s is missing from %s" % (name, folder))
    with tempfile.TemporaryDirectory() as scratch:
        try:
            gen_cases.generate(scratch)
        except ValueError as error:
            fail("generation stopped: %s" % error)
            return
        for name in CASE_FILES:
            if name in missing:
                continue
            if not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False):
                fail("%s differs from a fresh generation" % name)


def load_cases(folder):
    table = model.read_hex(os.path.join(folder, "steering.hex"))
    loading, threshold = model.read_hex(os.path.join(folder, "config.hex"))
    beats = model.read_hex(os.path.join(folder, "detections.hex"))
    expected = model.read_hex(os.path.join(folder, "expected.hex"))
    spectra = model.read_hex(os.path.join(folder, "spectrum.hex"))
    count = model.read_hex(os.path.join(folder, "count.hex"))[0]
    if (len(table) != 1024 or len(beats) != 32 * count or len(expected) != 5 * count
            or len(spectra) != model.NUM_BINS * count):
        raise ValueError("case files have the wrong number of lines")
    return table, loading, threshold, beats, expected, spectra, count


# FIXED POINT AGAINST FLOAT

def compare_scene(index, result, reference, threshold):
    folded = result["folded"]
    fixed = np.array([model.folded_value(word) for word in folded])
    float_peaks = model.reference_peaks(reference, model.folded_value(threshold))
    fixed_peaks = result["peaks"]
    finite = np.isfinite(fixed)
    worst_bin = 0.0
    if finite.any():
        worst_bin = float(np.max(np.abs(10.0 * np.log10(fixed[finite] / reference[finite]))))
    peak_errors = [10.0 * math.log10(fixed[b] / reference[b]) for b in fixed_peaks]
    worst_peak = max((abs(e) for e in peak_errors), default=0.0)

    if len(fixed_peaks) != len(float_peaks):
        fail("detection %d: fixed peaks %s, float peaks %s" % (index, fixed_peaks, float_peaks))
    elif any(abs(a - b) > BIN_TOLERANCE for a, b in zip(fixed_peaks, float_peaks)):
        fail("detection %d: fixed peaks %s, float peaks %s" % (index, fixed_peaks, float_peaks))

    # Skip the D comparison after a clamped pivot because the float reference has no clamp.
    if result["pivot_clamped"]:
        kind = "clamped"
    elif result["d_saturated"]:
        kind = "saturated"
        if worst_peak > SATURATED_PEAK_TOLERANCE_DB:
            fail("detection %d: peak D off by %.3f dB" % (index, worst_peak))
    else:
        kind = "clean"
        if worst_bin > CLEAN_TOLERANCE_DB:
            fail("detection %d: D off by %.3f dB" % (index, worst_bin))

    print("%3d  %-9s %-20s %-20s %8.3f %8.3f %5d" % (
        index, kind, fixed_peaks, float_peaks, worst_peak, worst_bin, np.count_nonzero(~finite)))
    return kind


def check_cases(folder):
    table, loading, threshold, beats, expected, spectra, count = load_cases(folder)
    vectors = model.steering_vectors(table)
    kinds = set()
    peak_counts = set()
    reported_bins = set()
    shifts = []
    print("det  kind      fixed peaks          float peaks          peak dB  bins dB  sat")
    for index in range(count):
        result = model.run_detection(beats[32 * index:32 * index + 32], table, loading, threshold, index)
        words = result["results"]
        block = expected[5 * index:5 * index + 5]
        if block[0] != len(words) or block[1:1 + len(words)] != words or any(block[1 + len(words):]):
            fail("detection %d: expected.hex does not match the model" % index)
        # Every bin is held, since the result words show only the peaks.
        committed = spectra[model.NUM_BINS * index:model.NUM_BINS * (index + 1)]
        wrong = [b for b in range(model.NUM_BINS) if committed[b] != result["spectrum"][b]]
        if wrong:
            fail("detection %d: spectrum.hex does not match the model in %d bins, first bin %d (%08x, model %08x)"
                 % (index, len(wrong), wrong[0], committed[wrong[0]], result["spectrum"][wrong[0]]))
        reference = model.reference_spectrum(result["covariance"], vectors)
        kinds.add(compare_scene(index, result, reference, threshold))
        peak_counts.add(len(result["peaks"]))
        reported_bins.update(result["peaks"])
        shifts.append((result["shift"], tuple(result["peaks"])))

    # case set coverage
    for kind in ("clean", "saturated", "clamped"):
        if kind not in kinds:
            fail("no %s detection in the case set" % kind)
    for peaks in range(model.MAX_PEAKS + 1):
        if peaks not in peak_counts:
            fail("no detection with %d peaks" % peaks)
    if not {0, model.NUM_BINS - 1} <= reported_bins:
        fail("bins 0 and 255 are not both reported")
    if not any(a[1] == b[1] and a[0] == b[0] + 1 for a, b in zip(shifts, shifts[1:])):
        fail("no pair of detections across a power of two")


# ARITHMETIC DETAILS

def check_rsqrt():
    for dn16 in range(1 << 14, 1 << 16):
        m = min(65535, math.isqrt((1 << 46) // dn16))
        if m * m * dn16 > (1 << 46) or (m < 65535 and (m + 1) * (m + 1) * dn16 <= (1 << 46)):
            fail("rsqrt wrong for dn16 = %d" % dn16)
            return


def check_framing():
    def frame(length, last_at):
        return [(n, n == last_at) for n in range(length)]

    stream = (frame(32, 31)           # sequence 0, good
              + frame(10, 9)          # 1, early last
              + frame(32, 31)         # 2, good
              + frame(32, -1)         # 3, no last, discard begins
              + frame(32, -1)         # 4, discarded
              + frame(32, 31)         # 5, discarded, discard ends
              + frame(32, 31))        # 6, good
    frames, errors = model.frame_stream(stream)
    accepted = [sequence for sequence, good, _ in frames if good]
    if accepted != [0, 2, 6] or errors != 4 or len(frames) != 7:
        fail("framing model gives %s with %d errors" % (accepted, errors))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(gen_cases.REPOSITORY, "tests", "cases"))
    args = parser.parse_args()

    check_rsqrt()
    check_framing()
    check_regeneration(args.cases)
    try:
        check_cases(args.cases)
    except (OSError, ValueError) as error:
        fail("cannot read the cases: %s" % error)

    if failures:
        print("MODEL CHECK FAILED (%d)" % len(failures))
        return 1
    print("MODEL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
