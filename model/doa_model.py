import argparse
import math
import os

import numpy as np

NUM_ELEMENTS = 8
NUM_CHANNELS = 16
NUM_SNAPSHOTS = 4
NUM_SUBARRAYS = NUM_CHANNELS - NUM_ELEMENTS + 1
NUM_BINS = 256
BEATS_PER_DETECTION = 32
MAX_PEAKS = 4
PIVOT_FLOOR = 1 << 16
SATURATED_WORD = 0xFFFFFFFF


# PRIMITIVES

def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def leading_one(value):
    return value.bit_length() - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tri_index(i, j):
    return i * (i + 1) // 2 + j


# SNAPSHOT BEATS

def pack_beats(snapshots):
    """snapshots[s][c] = (I, Q) integers in [-2048, 2047]; returns 32 beats of 48 bits."""
    beats = []
    for s in range(NUM_SNAPSHOTS):
        for k in range(8):
            word = 0
            for half, channel in enumerate((2 * k, 2 * k + 1)):
                i_value, q_value = snapshots[s][channel]
                assert -2048 <= i_value <= 2047 and -2048 <= q_value <= 2047
                word |= (i_value & 0xFFF) << (24 * half)
                word |= (q_value & 0xFFF) << (24 * half + 12)
            beats.append(word)
    return beats


def unpack_beats(beats):
    assert len(beats) == BEATS_PER_DETECTION
    snapshots = [[None] * NUM_CHANNELS for _ in range(NUM_SNAPSHOTS)]
    for b, word in enumerate(beats):
        s, k = divmod(b, 8)
        for half, channel in enumerate((2 * k, 2 * k + 1)):
            i_value = to_signed(word >> (24 * half), 12)
            q_value = to_signed(word >> (24 * half + 12), 12)
            snapshots[s][channel] = (i_value, q_value)
    return snapshots


# COVARIANCE

def covariance(snapshots, loading):
    """Smoothed, loaded covariance R[i][j] = (re, im) for i >= j, exact integers."""
    raw = [[None] * NUM_ELEMENTS for _ in range(NUM_ELEMENTS)]
    for i in range(NUM_ELEMENTS):
        for j in range(i + 1):
            re = 0
            im = 0
            for x in snapshots:
                for m in range(NUM_SUBARRAYS):
                    a, b = x[m + i]
                    c, d = x[m + j]
                    re += a * c + b * d
                    im += b * c - a * d
            raw[i][j] = (re, im)

    smoothed = [[None] * NUM_ELEMENTS for _ in range(NUM_ELEMENTS)]
    for i in range(NUM_ELEMENTS):
        for j in range(i + 1):
            mirror = raw[7 - j][7 - i]
            re = raw[i][j][0] + mirror[0]
            im = raw[i][j][1] + mirror[1]
            if i == j:
                re += loading
            assert -(1 << 30) <= re < (1 << 30) and -(1 << 30) <= im < (1 << 30)
            smoothed[i][j] = (re, im)
    return smoothed


def covariance_words(matrix):
    words = [0] * 64
    for i in range(NUM_ELEMENTS):
        for j in range(i + 1):
            re, im = matrix[i][j]
            words[tri_index(i, j)] = ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)
    return words


# CHOLESKY

def block_exponent(matrix):
    max_diagonal = max(matrix[i][i][0] for i in range(NUM_ELEMENTS))
    assert max_diagonal >= 0
    position = leading_one(max_diagonal) if max_diagonal > 0 else 0
    return 30 - position


def rsqrt(d):
    """Returns (m, e) with m * 2**(e-15) close to 1/sqrt(d * 2**-28)."""
    q = leading_one(d)
    e = (27 - q) >> 1
    dn16 = (d << (2 * e)) >> 12
    assert (1 << 14) <= dn16 < (1 << 16)
    m = min(65535, math.isqrt((1 << 46) // dn16))
    return m, e


def cholesky(matrix):
    """Returns (lower, inverse, shift, clamped, pivots).

    lower[i][j] = (re, im) for i > j, units 2**-14.
    inverse[j] = (m, e) for the reciprocal of the diagonal.
    pivots[j] is d before the clamp, units 2**-28.
    """
    shift = block_exponent(matrix)
    work = [[None] * NUM_ELEMENTS for _ in range(NUM_ELEMENTS)]
    for i in range(NUM_ELEMENTS):
        for j in range(i + 1):
            re, im = matrix[i][j]
            work[i][j] = ((re << shift) >> 3, (im << shift) >> 3)

    lower = [[None] * NUM_ELEMENTS for _ in range(NUM_ELEMENTS)]
    inverse = [None] * NUM_ELEMENTS
    pivots = [None] * NUM_ELEMENTS
    clamped = False
    for j in range(NUM_ELEMENTS):
        d = work[j][j][0]
        for k in range(j):
            re, im = lower[j][k]
            d -= re * re + im * im
        pivots[j] = d
        if d < PIVOT_FLOOR:
            d = PIVOT_FLOOR
            clamped = True
        m, e = rsqrt(d)
        inverse[j] = (m, e)

        for i in range(j + 1, NUM_ELEMENTS):
            t_re, t_im = work[i][j]
            for k in range(j):
                li_re, li_im = lower[i][k]
                lj_re, lj_im = lower[j][k]
                t_re -= li_re * lj_re + li_im * lj_im
                t_im -= li_im * lj_re - li_re * lj_im
            u_re, _ = sat16(rnd(t_re << e, 14))
            u_im, _ = sat16(rnd(t_im << e, 14))
            l_re, _ = sat16(rnd(u_re * m, 15))
            l_im, _ = sat16(rnd(u_im * m, 15))
            lower[i][j] = (l_re, l_im)
    return lower, inverse, shift, clamped, pivots


def factor_words(lower, inverse):
    words = [0] * 64
    for i in range(NUM_ELEMENTS):
        for j in range(i):
            re, im = lower[i][j]
            words[tri_index(i, j)] = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        m, e = inverse[i]
        words[tri_index(i, i)] = (e << 16) | m
    return words


# STEERING TABLE

def steering_words(vectors):
    """vectors[bin][i] = (I, Q); returns the 1024 table words."""
    words = []
    for b in range(NUM_BINS):
        for w in range(4):
            word = 0
            for half, element in enumerate((2 * w, 2 * w + 1)):
                i_value, q_value = vectors[b][element]
                word |= ((i_value & 0xFFF) | ((q_value & 0xFFF) << 12)) << (24 * half)
            words.append(word)
    return words


def steering_vectors(words):
    vectors = []
    for b in range(NUM_BINS):
        vector = []
        for element in range(NUM_ELEMENTS):
            word = words[4 * b + element // 2]
            field = word >> (24 * (element % 2))
            vector.append((to_signed(field, 12), to_signed(field >> 12, 12)))
        vectors.append(vector)
    return vectors


# SCAN LANE

def lane(steering, lower, inverse):
    """Forward substitution for one bin; returns (Dint, saturated)."""
    saturated = False
    y = []
    for i in range(NUM_ELEMENTS):
        acc_re = steering[i][0] << 13
        acc_im = steering[i][1] << 13
        for k in range(i):
            l_re, l_im = lower[i][k]
            y_re, y_im = y[k]
            acc_re -= l_re * y_re - l_im * y_im
            acc_im -= l_re * y_im + l_im * y_re
        assert -(1 << 35) <= acc_re < (1 << 35) and -(1 << 35) <= acc_im < (1 << 35)
        t_re, clip_a = sat16(rnd(acc_re, 14))
        t_im, clip_b = sat16(rnd(acc_im, 14))
        m, e = inverse[i]
        y_re, clip_c = sat16(rnd((t_re * m) << e, 15))
        y_im, clip_d = sat16(rnd((t_im * m) << e, 15))
        saturated = saturated or clip_a or clip_b or clip_c or clip_d
        y.append((y_re, y_im))
    d_int = sum(re * re + im * im for re, im in y)
    return d_int, saturated


def spectrum_word(d_int, saturated):
    if saturated:
        return SATURATED_WORD
    if d_int == 0:
        return 0
    p = leading_one(d_int)
    mantissa = d_int >> (p - 23) if p >= 23 else d_int << (23 - p)
    return (((p + 1) & 0xFF) << 24) | (mantissa & 0xFFFFFF)


def spectrum(vectors, lower, inverse):
    words = []
    any_saturated = False
    for b in range(NUM_BINS):
        d_int, saturated = lane(vectors[b], lower, inverse)
        any_saturated = any_saturated or saturated
        words.append(spectrum_word(d_int, saturated))
    return words, any_saturated


# PEAK SEARCH

def fold(word, shift):
    if word in (0, SATURATED_WORD):
        return word
    return word + (shift << 24)


def folded_value(folded):
    """Real value of a folded word (covariance units, steering elements as value/2048)."""
    if folded == SATURATED_WORD:
        return math.inf
    return (folded & 0xFFFFFF) * 2.0 ** ((folded >> 24) - 75)


def local_minima(values, threshold):
    """Bins that pass the peak rule, given per-bin values comparable with the threshold."""
    count = len(values)
    bins = []
    for b in range(count):
        if not values[b] < threshold:
            continue
        if b > 0 and not values[b] < values[b - 1]:
            continue
        if b < count - 1 and not values[b] <= values[b + 1]:
            continue
        bins.append(b)
    return bins


def peak_search(folded, threshold):
    candidates = local_minima(folded, threshold)
    kept = sorted(candidates, key=lambda b: (folded[b], b))[:MAX_PEAKS]
    return sorted(kept)


# RESULT WORDS

def result_words(sequence, peaks, folded, pivot_clamped, d_saturated):
    head = ((sequence & 0xFFF) << 52) | (int(d_saturated) << 49) | (int(pivot_clamped) << 48)
    if not peaks:
        return [head]
    count = len(peaks) << 45
    return [head | count | (b << 32) | folded[b] for b in peaks]


def run_detection(beats, steering_table, loading, threshold, sequence):
    """Full fixed-point path for one detection; returns a dict of every intermediate."""
    snapshots = unpack_beats(beats)
    matrix = covariance(snapshots, loading)
    lower, inverse, shift, clamped, pivots = cholesky(matrix)
    vectors = steering_vectors(steering_table)
    words, saturated = spectrum(vectors, lower, inverse)
    folded = [fold(w, shift) for w in words]
    peaks = peak_search(folded, threshold)
    return {
        "snapshots": snapshots,
        "covariance": matrix,
        "lower": lower,
        "inverse": inverse,
        "shift": shift,
        "pivots": pivots,
        "pivot_clamped": clamped,
        "spectrum": words,
        "d_saturated": saturated,
        "folded": folded,
        "peaks": peaks,
        "results": result_words(sequence, peaks, folded, clamped, saturated),
    }


# INTAKE FRAMING

def frame_stream(beats):
    """Splits a stream of (data, last) beats into frames with sequence numbers.

    Returns a list of (sequence, accepted, data) and the number of framing errors.
    A frame is accepted only when it ends with last on its 32nd beat outside discard mode.
    """
    frames = []
    errors = 0
    sequence = 0
    discarding = False
    current = []
    for data, last in beats:
        current.append(data)
        full = len(current) == BEATS_PER_DETECTION
        if not (last or full):
            continue
        accepted = full and last and not discarding
        if not accepted:
            errors += 1
        if discarding:
            if last:
                discarding = False
        elif full and not last:
            discarding = True
        frames.append((sequence, accepted, current))
        sequence = (sequence + 1) & 0xFFF
        current = []
    return frames, errors


# FLOATING REFERENCE

def covariance_matrix(matrix):
    full = np.zeros((NUM_ELEMENTS, NUM_ELEMENTS), dtype=np.complex128)
    for i in range(NUM_ELEMENTS):
        for j in range(i + 1):
            re, im = matrix[i][j]
            full[i, j] = complex(re, im)
            full[j, i] = complex(re, -im)
    return full


def reference_spectrum(matrix, vectors):
    """D(theta) = a^H R^-1 a with a = table value / 2048, in the units of the folded word."""
    full = covariance_matrix(matrix)
    steering = np.array([[complex(i, q) for i, q in v] for v in vectors]) / 2048.0
    solved = np.linalg.solve(full, steering.T)
    return np.real(np.sum(np.conj(steering.T) * solved, axis=0))


def reference_peaks(values, threshold_value):
    candidates = local_minima(list(values), threshold_value)
    kept = sorted(candidates, key=lambda b: (values[b], b))[:MAX_PEAKS]
    return sorted(kept)


# INTERMEDIATE DUMP

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def dump_detection(cases, index, folder):
    """Writes the bank contents of one detection of a case folder, for unit benches."""
    table = read_hex(os.path.join(cases, "steering.hex"))
    loading, threshold = read_hex(os.path.join(cases, "config.hex"))
    beats = read_hex(os.path.join(cases, "detections.hex"))[32 * index:32 * index + 32]
    result = run_detection(beats, table, loading, threshold, index)
    os.makedirs(folder, exist_ok=True)
    banks = (
        ("covariance.hex", covariance_words(result["covariance"]), 16),
        ("factor.hex", factor_words(result["lower"], result["inverse"]), 16),
        ("spectrum.hex", result["spectrum"], 8),
        ("results.hex", result["results"], 16),
    )
    for name, words, digits in banks:
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// detection %d of %s\n" % (index, cases))
            for word in words:
                handle.write("%0*x\n" % (digits, word))
    with open(os.path.join(folder, "tag.txt"), "w") as handle:
        handle.write("shift %d\npivot_clamped %d\nd_saturated %d\n" % (
            result["shift"], result["pivot_clamped"], result["d_saturated"]))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("detection", type=int)
    parser.add_argument("folder")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases"))
    args = parser.parse_args()
    dump_detection(args.cases, args.detection, args.folder)
