#!/usr/bin/env python3
"""Pair-engine and angle-unit vectors with expected results from the model"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import quoll_model as qm  # noqa: E402

END = 0xFF

# test numbers, shared with the testbenches
ROTATE_RANDOM = 1
ROTATE_PHI_EDGES = 2
ROTATE_THETA_EDGES = 3
ROTATE_ZERO = 4
ROTATE_FULL_SCALE = 5
ROTATE_BYPASS = 6
ROTATE_UNIT_VECTOR = 7
REDUCE_RANDOM = 11
REDUCE_FULL_SCALE = 12
REDUCE_ZERO = 13
REDUCE_BACK_TO_BACK = 14
ANGLE_RANDOM = 21
ANGLE_SINGLE = 22
ANGLE_ZERO = 23
ANGLE_FULL_SCALE = 24
ANGLE_PHI_WRAP = 25
ANGLE_THRESHOLD = 26
ANGLE_UNIT_VECTOR = 27
ANGLE_EXTREME_THETA = 28


def pack(fields, total):
    """MSB-first (value, width) fields -> hex line of total bits."""
    word = 0
    used = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
        used += width
    assert used <= total
    word <<= total - used
    return "%0*x" % (total // 4, word)


def random_sample(rng, kind):
    if kind == "full":
        return rng.randrange(-32768, 32768)
    if kind == "small":
        return rng.randrange(-64, 64)
    if kind == "edge":
        return rng.choice((-32768, -32767, -1, 0, 1, 32766, 32767))
    bits = rng.randrange(1, 16)
    return rng.randrange(-(1 << bits), 1 << bits)


def random_element(rng, kind):
    return (random_sample(rng, kind), random_sample(rng, kind))


def random_column(rng, kind, length=8):
    return [random_element(rng, kind) for _ in range(length)]


def random_theta(rng):
    pick = rng.random()
    if pick < 0.8:
        return rng.randrange(0, 16385)
    if pick < 0.9:
        return rng.randrange(-899, 0)
    return rng.randrange(16385, 17284)


# Rotator


class RotatorStream:
    def __init__(self, lanes):
        self.lanes = lanes
        self.lines = []

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append(pack([(0, 8), (0, 3)], 320))

    def word(self, test, x_word, y_word, phi, theta, bypass, lane, tag):
        if self.lanes == 2:
            out_x, out_y = qm.rotator(x_word, y_word, phi, theta, bypass)
        else:
            x = qm.word_elements(x_word)[lane]
            y = qm.word_elements(y_word)[lane]
            if not bypass:
                x, y = qm.rotate_element(x, y, phi, theta)
            zero = (0, 0)
            out_x = qm.element_word([x, zero] if lane == 0 else [zero, x])
            out_y = qm.element_word([y, zero] if lane == 0 else [zero, y])
        self.lines.append(pack([(test, 8), (1, 1), (bypass, 1), (lane, 1),
                                (phi, 16), (theta, 16), (x_word, 64), (y_word, 64),
                                (tag, 8), (out_x, 64), (out_y, 64)], 320))

    def finish(self):
        self.lines.append(pack([(END, 8)], 320))


def random_word(rng, kind):
    return qm.element_word([random_element(rng, kind) for _ in range(2)])


def rotator_vectors(rng, lanes, count):
    stream = RotatorStream(lanes)
    stream.idle(3)
    kinds = ("full", "small", "edge", "mixed")

    # random words and angles, with idle cycles between some words
    for n in range(count):
        kind = kinds[n % len(kinds)]
        stream.word(ROTATE_RANDOM, random_word(rng, kind), random_word(rng, kind),
                    rng.randrange(-32768, 32768), random_theta(rng),
                    0, rng.randrange(2), rng.randrange(256))
        if rng.random() < 0.1:
            stream.idle(rng.randrange(1, 4))

    # angles from the model's angle unit on random column pairs
    for n in range(count // 4):
        x_column = random_column(rng, kinds[n % len(kinds)])
        y_column = random_column(rng, kinds[(n + 1) % len(kinds)])
        phi, theta, _, _, _, _ = qm.angle_unit(*qm.reduction(x_column, y_column), 0)
        for w in range(4):
            stream.word(ROTATE_RANDOM, qm.element_word(x_column[2 * w:2 * w + 2]),
                        qm.element_word(y_column[2 * w:2 * w + 2]), phi, theta, 0,
                        w % 2, rng.randrange(256))

    # phi at and around the fold boundaries, and the wrap at -32768
    for phi in (-32768, -32767, -16385, -16384, -16383, -1, 0, 1, 16383, 16384, 16385, 32767):
        for _ in range(16):
            stream.word(ROTATE_PHI_EDGES, random_word(rng, "full"), random_word(rng, "full"),
                        phi, random_theta(rng), 0, rng.randrange(2), rng.randrange(256))

    # theta at zero, a quarter turn, and the range the angle unit can reach
    for theta in (0, 1, 8192, 16383, 16384, 16385, 17283, -1, -899):
        for _ in range(16):
            stream.word(ROTATE_THETA_EDGES, random_word(rng, "full"), random_word(rng, "full"),
                        rng.randrange(-32768, 32768), theta, 0, rng.randrange(2), rng.randrange(256))

    # zero data
    for _ in range(32):
        stream.word(ROTATE_ZERO, 0, 0, rng.randrange(-32768, 32768), random_theta(rng),
                    0, rng.randrange(2), rng.randrange(256))

    # full-scale data at the angles that give the largest intermediate values
    full = (-32768, 32767)
    for xi in full:
        for xq in full:
            for yi in full:
                for yq in full:
                    x_word = qm.element_word([(xi, xq), (xq, xi)])
                    y_word = qm.element_word([(yi, yq), (yq, yi)])
                    for phi in (-32768, -24576, -8192, 8192, 24576, 16384, 0):
                        for theta in (8192, 16384, 17283, 4096, 12288):
                            stream.word(ROTATE_FULL_SCALE, x_word, y_word, phi, theta, 0,
                                        rng.randrange(2), rng.randrange(256))

    # bypassed words come back unchanged
    for _ in range(64):
        stream.word(ROTATE_BYPASS, random_word(rng, "full"), random_word(rng, "full"),
                    rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
                    1, rng.randrange(2), rng.randrange(256))

    # x = y = A e1, rotated with the angles that the model derives from them;
    # A stays at or below 1.0 in Q1.14, since sqrt(2) A must fit the format
    for amplitude in (16384, 12000, 8192, 4096, 1000, 100):
        column = [(amplitude, 0)] + [(0, 0)] * 7
        phi, theta, _, _, _, _ = qm.angle_unit(*qm.reduction(column, column), 0)
        word = qm.element_word(column[0:2])
        stream.word(ROTATE_UNIT_VECTOR, word, word, phi, theta, 0, 0, rng.randrange(256))

    stream.idle(24)
    stream.finish()
    return stream.lines


# Reduction


class ReductionStream:
    def __init__(self, lanes):
        self.lanes = lanes
        self.lines = []

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append(pack([(0, 8), (0, 4)], 320))

    def beat(self, test, valid, first, last, lane, x_word, y_word, tag, expected=None):
        a, b, c_r, c_i = expected if expected else (0, 0, 0, 0)
        self.lines.append(pack([(test, 8), (valid, 1), (first, 1), (last, 1), (lane, 1),
                                (x_word, 64), (y_word, 64), (tag, 8),
                                (a, 35), (b, 35), (c_r, 36), (c_i, 36)], 320))

    def column_pass(self, test, x_column, y_column, rng, with_v=True):
        """Four A words (eight beats at LANES = 1), then the V words unaccumulated."""
        expected = qm.reduction(x_column, y_column)
        tag = rng.randrange(256)
        x_words = [qm.element_word(x_column[2 * w:2 * w + 2]) for w in range(6)]
        y_words = [qm.element_word(y_column[2 * w:2 * w + 2]) for w in range(6)]
        beats = []
        for w in range(6):
            for lane in range(1 if self.lanes == 2 else 2):
                beats.append((w, lane))
        a_beats = 4 if self.lanes == 2 else 8
        for n, (w, lane) in enumerate(beats):
            if w >= 4 and not with_v:
                break
            valid = 1 if w < 4 else 0
            first = 1 if n == 0 else 0
            last = 1 if n == a_beats - 1 else 0
            self.beat(test, valid, first, last, lane, x_words[w], y_words[w], tag,
                      expected if last else None)

    def finish(self):
        self.lines.append(pack([(END, 8)], 320))


def reduction_vectors(rng, lanes, count):
    stream = ReductionStream(lanes)
    stream.idle(3)
    kinds = ("full", "small", "edge", "mixed")

    # random column pairs in the pass order, with idle cycles between some passes
    for n in range(count):
        stream.column_pass(REDUCE_RANDOM, random_column(rng, kinds[n % 4], 12),
                           random_column(rng, kinds[(n + 2) % 4], 12), rng)
        if rng.random() < 0.2:
            stream.idle(rng.randrange(1, 5))

    # full-scale columns: largest norms and both extremes of c
    for x_value, y_value in ((-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767)):
        for pattern in range(3):
            if pattern == 0:
                x_column = [(x_value, x_value)] * 12
                y_column = [(y_value, y_value)] * 12
            elif pattern == 1:
                x_column = [(x_value, y_value)] * 12
                y_column = [(y_value, x_value)] * 12
            else:
                x_column = [(x_value, -32768)] * 12
                y_column = [(-32768, y_value)] * 12
            stream.column_pass(REDUCE_FULL_SCALE, x_column, y_column, rng)

    # zero columns
    for _ in range(4):
        stream.column_pass(REDUCE_ZERO, [(0, 0)] * 12, [(0, 0)] * 12, rng)

    # passes of A words only, back to back
    for n in range(32):
        stream.column_pass(REDUCE_BACK_TO_BACK, random_column(rng, "full", 12),
                           random_column(rng, kinds[n % 4], 12), rng, with_v=False)

    stream.idle(12)
    stream.finish()
    return stream.lines


# Angle unit


class AngleStream:
    def __init__(self):
        self.lines = []

    @staticmethod
    def request(request):
        if request is None:
            return [(0, 1), (0, 35), (0, 35), (0, 36), (0, 36), (0, 16), (0, 8)]
        a, b, c_r, c_i, tau2, tag = request
        return [(1, 1), (a, 35), (b, 35), (c_r, 36), (c_i, 36), (tau2, 16), (tag, 8)]

    @staticmethod
    def expected(request):
        if request is None:
            return [(0, 16), (0, 16), (0, 1), (0, 17), (0, 17), (0, 5)]
        phi, theta, passed, a_n, b_n, s = qm.angle_unit(*request[:5])
        return [(phi, 16), (theta, 16), (1 if passed else 0, 1), (a_n, 17), (b_n, 17), (s, 5)]

    def pair(self, test, first, second):
        self.lines.append(pack([(test, 8)] + self.request(first) + self.request(second)
                               + self.expected(first) + self.expected(second), 512))

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append(pack([(0, 8)], 512))

    def finish(self):
        self.lines.append(pack([(END, 8)], 512))


def column_request(rng, x_column, y_column, tau2=None):
    if tau2 is None:
        tau2 = rng.choice((0, rng.randrange(1, 65536), rng.randrange(1, 256), 65535))
    return qm.reduction(x_column, y_column) + (tau2, rng.randrange(256))


def threshold_tau2(a_n, b_n, cm):
    """Smallest tau2 that passes, or None."""
    if a_n * b_n == 0:
        return None
    need = (cm * cm * (1 << 16)) // (a_n * b_n) + 1
    return need if need < 65536 else None


def angle_vectors(rng, count):
    stream = AngleStream()
    stream.idle(3)
    kinds = ("full", "small", "edge", "mixed")

    # both engines in one cycle, every second cycle, from random columns
    for n in range(count):
        first = column_request(rng, random_column(rng, kinds[n % 4]), random_column(rng, kinds[(n + 1) % 4]))
        second = column_request(rng, random_column(rng, kinds[(n + 2) % 4]), random_column(rng, kinds[(n + 3) % 4]))
        stream.pair(ANGLE_RANDOM, first, second)
        stream.idle(1 + (rng.random() < 0.2))

    # one engine alone
    for n in range(64):
        request = column_request(rng, random_column(rng, "full"), random_column(rng, "mixed"))
        if n % 2:
            stream.pair(ANGLE_SINGLE, request, None)
        else:
            stream.pair(ANGLE_SINGLE, None, request)
        stream.idle(1)

    # zero columns
    zero = [(0, 0)] * 8
    for n in range(4):
        stream.pair(ANGLE_ZERO, column_request(rng, zero, zero), column_request(rng, zero, random_column(rng, "full")))
        stream.idle(1)

    # full-scale columns, equal, opposite and in quadrature
    big = [(-32768, -32768)] * 8
    for y_column in (big, [(32767, 32767)] * 8, [(-32768, 32767)] * 8, [(32767, -32768)] * 8):
        stream.pair(ANGLE_FULL_SCALE, column_request(rng, big, y_column, 65535), column_request(rng, y_column, big, 1))
        stream.idle(1)

    # c on the negative real axis, where phi wraps past -32768
    for n in range(32):
        x_column = random_column(rng, "full")
        scale = rng.choice((-1, -2, -3))
        offset = rng.choice((0, 0, 1, -1))
        y_column = [((scale * i) // 4, (scale * q) // 4 + offset) for i, q in x_column]
        stream.pair(ANGLE_PHI_WRAP, column_request(rng, x_column, y_column), column_request(rng, y_column, x_column))
        stream.idle(1)

    # tau2 just below, at and above the pass boundary
    made = 0
    while made < 48:
        x_column = random_column(rng, kinds[made % 4])
        y_column = random_column(rng, "full")
        a, b, c_r, c_i = qm.reduction(x_column, y_column)
        _, _, _, a_n, b_n, _ = qm.angle_unit(a, b, c_r, c_i, 1)
        kc = _phase_magnitude(a, b, c_r, c_i)
        cm = (kc * qm.IK + (1 << 17)) >> 18
        tau2 = threshold_tau2(a_n, b_n, cm)
        if tau2 is None or tau2 < 2:
            continue
        for candidate in (tau2 - 1, tau2):
            stream.pair(ANGLE_THRESHOLD, (a, b, c_r, c_i, candidate, rng.randrange(256)), None)
            stream.idle(1)
        made += 1

    # x = y = A e1: phi 0 and theta a quarter of a quarter turn
    for amplitude in (16384, 8192, 4096, 32767, 1000, 23170):
        column = [(amplitude, 0)] + [(0, 0)] * 7
        stream.pair(ANGLE_UNIT_VECTOR, column_request(rng, column, column, 0), column_request(rng, column, column, 65535))
        stream.idle(1)

    # c = 0 and a_n close to b_n, giving theta outside [0, 16384]
    for n in range(48):
        x_column = [(max(i, -32767), max(q, -32767)) for i, q in random_column(rng, kinds[n % 4])]
        if n % 3 == 0:
            x_column[6:8] = [(rng.randrange(-2, 3), rng.randrange(-2, 3)), (0, 0)]
        y_column = []
        for m in range(4):
            (i0, q0), (i1, q1) = x_column[2 * m:2 * m + 2]
            y_column += [(-i1, q1), (i0, -q0)]
        y_column[6:8] = [(0, 0), (0, 0)]
        stream.pair(ANGLE_EXTREME_THETA, column_request(rng, x_column, y_column), column_request(rng, y_column, x_column))
        stream.idle(1)

    stream.idle(24)
    stream.finish()
    return stream.lines


def _phase_start(a, b, c_r, c_i):
    s = qm.norm_shift(a, b)
    u, v = qm.round_shift(c_r, s) << 2, qm.round_shift(c_i, s) << 2
    z = 0
    if u < 0:
        u, v, z = -u, -v, -32768
    return u, v, z


def _phase_magnitude(a, b, c_r, c_i):
    u, _ = qm.cordic_vector(*_phase_start(a, b, c_r, c_i))
    return u


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s (%d lines)" % (path, len(lines)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for lanes in (2, 1):
        rng = random.Random(args.seed * 10 + lanes)
        write(os.path.join(args.out, "rotate_lanes%d.hex" % lanes), rotator_vectors(rng, lanes, args.count))
        write(os.path.join(args.out, "reduce_lanes%d.hex" % lanes), reduction_vectors(rng, lanes, args.count // 4))
    rng = random.Random(args.seed * 10)
    write(os.path.join(args.out, "angle.hex"), angle_vectors(rng, args.count))


if __name__ == "__main__":
    main()
