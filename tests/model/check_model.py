#!/usr/bin/env python3
"""Quoll-SVD model against double precision"""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import quoll_model as qm  # noqa: E402
import stimulus as st  # noqa: E402

# Tolerances. Singular values are held to 0.5% of the largest one, which is
# several times the error of the 10-bit block normalization, and the
# off-diagonal floor is 2^-12 of the trace, about 16 times the LSB of the
# working format.
SINGULAR_TOLERANCE = 5e-3
VECTOR_COSINE = 0.995
VECTOR_GAP = 0.10
CAPACITY_TOLERANCE = 0.05
OFF_FLOOR = 2.5e-4
QUADRATIC_FACTOR = 2.0
ORTHOGONAL_NORM_RELATIVE = 1e-3
ORTHOGONAL_NORM_LSB = 8
ROTATION_LSB = 3
ANGLE_LSB_LIMIT = 4

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("  FAIL " + message)
    return condition


def section(title):
    print("== " + title, flush=True)


def context_matrix(columns):
    return np.array([[complex(*columns[c][r]) for c in range(4)] for r in range(8)])


def v_float(decomposition):
    return np.array([[complex(*e) for e in row] for row in decomposition.v_matrix()]) / qm.V_ONE


def off_diagonal(matrix):
    gram = matrix.conj().T @ matrix
    return np.linalg.norm(gram - np.diag(np.diag(gram))) / np.trace(gram).real


def random_context(rng, level=6000):
    return [[(int(rng.integers(-level, level)), int(rng.integers(-level, level)))
             for _ in range(8)] for _ in range(4)]


def float_selection(matrices, counts, noises):
    """Rank, SRI and capacity sums of one user in double precision."""
    sums = np.zeros(4)
    gains = np.zeros((3, 4))
    for matrix, count, noise in zip(matrices, counts, noises):
        _, s, vh = np.linalg.svd(matrix)
        v = vh.conj().T
        snr = s ** 2 / (count * count * max(noise, 1))
        for r in range(1, 5):
            sums[r - 1] += np.sum(np.log2(1 + snr[:r] / r))
        for r in range(1, 4):
            gains[r - 1] += np.sum(np.abs(v[:, :r]) ** 2, axis=1)
    rank = int(np.argmax(sums)) + 1
    sri = 0xF
    if rank < 4:
        sri = sum(1 << p for p in np.argsort(-gains[rank - 1], kind="stable")[:rank])
    return rank, sri, sums, gains


# Constants

def check_constants():
    section("constants")
    atan = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
    check(list(qm.ATAN) == atan, "angle table differs from atan(2^-i)")
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    check(qm.KC == round(gain * 2 ** 14), "KC")
    check(qm.IK == round(2 ** 16 / gain), "IK")
    check(qm.IK2 == round(2 ** 16 / gain ** 2), "IK2")
    check(qm.LOG2_TABLE[0] == 0 and qm.LOG2_TABLE[64] == 4096 and len(qm.LOG2_TABLE) == 65,
          "log2 table ends")


# Unit arithmetic

def check_units(rng):
    section("CORDIC rotation, rotator, angle unit and log2 against double precision")
    angle_lsb = 2 * math.pi / 65536
    gain = qm.KC / 2 ** 14
    worst = 0.0
    for _ in range(2000):
        u, v = (int(x) for x in rng.integers(-2 ** 18, 2 ** 18, 2))
        alpha = int(rng.integers(-32768, 32768))
        ru, rv = qm.cordic_rotate(u, v, alpha)
        angle = alpha * angle_lsb
        exact = gain * complex(u, v) * np.exp(1j * angle)
        worst = max(worst, abs(complex(ru, rv) - exact) / (gain * abs(complex(u, v)) * angle_lsb))
    print("  cordic_rotate worst error %.2f angle LSB" % worst)
    check(worst < ANGLE_LSB_LIMIT, "cordic_rotate error %.2f angle LSB" % worst)

    worst = 0.0
    for _ in range(2000):
        x = tuple(int(a) for a in rng.integers(-8192, 8192, 2))
        y = tuple(int(a) for a in rng.integers(-8192, 8192, 2))
        phi = int(rng.integers(-32768, 32768))
        theta = int(rng.integers(0, 16385))
        xo, yo = qm.rotate_element(x, y, phi, theta)
        p = phi * angle_lsb
        t = theta * angle_lsb
        xc, yc = complex(*x), complex(*y) * np.exp(-1j * p)
        ex = math.cos(t) * xc + math.sin(t) * yc
        ey = -math.sin(t) * xc + math.cos(t) * yc
        scale = math.hypot(abs(xc), abs(yc)) * angle_lsb
        error = max(abs(complex(*xo) - ex), abs(complex(*yo) - ey))
        worst = max(worst, (error - 1) / scale)
    print("  rotate_element worst error 1 LSB + %.2f angle LSB" % worst)
    check(worst < ANGLE_LSB_LIMIT, "rotate_element error %.2f angle LSB" % worst)

    worst_phi = worst_theta = 0.0
    for _ in range(2000):
        x = [tuple(int(a) for a in rng.integers(-8192, 8192, 2)) for _ in range(8)]
        y = [tuple(int(a) for a in rng.integers(-8192, 8192, 2)) for _ in range(8)]
        a, b, c_r, c_i = qm.reduction(x, y)
        phi, theta, _, a_n, b_n, s = qm.angle_unit(a, b, c_r, c_i, 0)
        ephi = math.atan2(c_i, c_r) / angle_lsb
        etheta = 0.5 * math.atan2(2 * math.hypot(c_r, c_i), a - b) / angle_lsb

        # allow the resolution of the normalized operands
        c_n = 4 * math.hypot(c_r, c_i) / 2 ** s
        x_n = 4 * math.hypot(a_n - b_n, 2 * c_n / 4)
        phi_error = abs((phi - ephi + 32768) % 65536 - 32768) - 4 / (c_n * angle_lsb)
        theta_error = abs(theta - etheta) - 2 / (x_n * angle_lsb) - 0.5
        worst_phi = max(worst_phi, phi_error)
        worst_theta = max(worst_theta, theta_error)
    print("  angle_unit worst error beyond 4 operand LSB: phi %.2f, theta %.2f angle LSB"
          % (worst_phi, worst_theta))
    check(worst_phi < ANGLE_LSB_LIMIT and worst_theta < ANGLE_LSB_LIMIT, "angle_unit angles")

    worst = 0.0
    for x in list(range(0, 5000, 7)) + [int(v) for v in rng.integers(0, 2 ** 30, 3000)]:
        worst = max(worst, abs(qm.log2_term(x) / 256 - math.log2(1 + x / 1024)))
    print("  log2_term worst error %.4f bit" % worst)
    check(worst < 0.003, "log2_term error %.4f" % worst)


# One rotation of x = y = e1

def check_single_rotation():
    section("one rotation of x = y = e1")
    one = 8192
    worst_inner = worst_energy = 0.0
    for phase in np.linspace(-math.pi, math.pi, 13):
        x = [(one, 0)] + [(0, 0)] * 11
        y_value = one * np.exp(1j * phase)
        y = [(int(round(y_value.real)), int(round(y_value.imag)))] + [(0, 0)] * 11
        phi, theta, _, _, _, _ = qm.angle_unit(*qm.reduction(x, y), 0)
        xo, yo = qm.rotate_columns(x, y, phi, theta)
        xr = np.array([complex(*e) for e in xo])
        yr = np.array([complex(*e) for e in yo])
        inner = abs(np.vdot(xr, yr)) / np.linalg.norm(xr)
        energy = math.sqrt(np.vdot(xr, xr).real + np.vdot(yr, yr).real) - one * math.sqrt(2)
        worst_inner = max(worst_inner, inner)
        worst_energy = max(worst_energy, abs(energy))
        check(inner <= ROTATION_LSB, "x'^H y' not zero at phase %.2f" % phase)
        check(abs(energy) <= ROTATION_LSB, "norm not kept at phase %.2f" % phase)
    print("  13 phases of y: worst |x'^H y'| / |x'| %.2f LSB, worst norm error %.2f LSB (limit %d)"
          % (worst_inner, worst_energy, ROTATION_LSB))


# Random matrices against the double-precision SVD

def check_random_svd(rng):
    section("random matrices against numpy SVD of the group sums")
    worst_sv = 0.0
    worst_cos = 1.0
    orth = 0.0
    worst_cap = 0.0
    rank_checked = rank_skipped = sri_checked = sri_skipped = 0
    matrices = 120
    for k in range(matrices):
        level = 10 ** rng.uniform(1.5, 3.3)
        noise = int(10 ** rng.uniform(2.5, 4.6))
        count = int(rng.choice([4, 12, 24, 48]))
        if k % 3 == 0:
            channel = st.channel_from_svd(rng, level * np.sort(rng.uniform(0.05, 1.5, 4))[::-1])
        else:
            channel = st.random_channel(rng, level)
        beats = st.group_beats(st.estimates(rng, channel, count, noise), 1, noise, 1, 1)
        result = qm.run_segment(beats, 0, 6)
        record = result["groups"][0]["matrix"]
        decomposition = record["decomposition"]
        exponent = record["exponent"]

        # singular values
        matrix = st.group_matrix(beats)
        reference = np.linalg.svd(matrix, compute_uv=False)
        model_sv = np.sqrt(np.array(decomposition.norm_values(), float) * 2.0 ** (2 * exponent - 8))
        model_sv = np.sort(model_sv)[::-1]
        worst_sv = max(worst_sv, np.max(np.abs(model_sv - reference)) / reference[0])

        # singular vectors with a clear gap
        _, s, vh = np.linalg.svd(matrix)
        v_ref = vh.conj().T
        v_model = v_float(decomposition)
        orth = max(orth, np.linalg.norm(v_model.conj().T @ v_model - np.eye(4)))
        for i, column in enumerate(record["order"]):
            neighbours = [s[j] ** 2 for j in (i - 1, i + 1) if 0 <= j < 4]
            gap = min(abs(s[i] ** 2 - n) for n in neighbours) / s[0] ** 2
            if gap >= VECTOR_GAP:
                cosine = abs(np.vdot(v_ref[:, i], v_model[:, column]))
                worst_cos = min(worst_cos, cosine)

        # capacities, rank and SRI
        rank, sri, sums, gains = float_selection([matrix], [count], [noise])
        model_caps = np.array(record["capacities"]) / 256
        worst_cap = max(worst_cap, np.max(np.abs(model_caps - sums)))
        report = qm.unpack_report(result["reports"][0])
        ordered = np.sort(sums)[::-1]
        if ordered[0] - ordered[1] > 0.3:
            rank_checked += 1
            check(report["rank"] == rank, "matrix %d rank %d, double %d" % (k, report["rank"], rank))
        else:
            rank_skipped += 1
        if report["rank"] == rank and rank < 4:
            g = np.sort(gains[rank - 1])[::-1]
            if g[rank - 1] - g[rank] > 0.1:
                sri_checked += 1
                check(report["sri"] == sri, "matrix %d SRI %x, double %x" % (k, report["sri"], sri))
            else:
                sri_skipped += 1

    print("  %d matrices: singular values worst %.2e of the largest (limit %.0e)"
          % (matrices, worst_sv, SINGULAR_TOLERANCE))
    print("  V: worst |v_model^H v_double| %.5f (limit %.3f), worst |V^H V - I| %.2e"
          % (worst_cos, VECTOR_COSINE, orth))
    print("  capacities: worst error %.3f bit (limit %.2f)" % (worst_cap, CAPACITY_TOLERANCE))
    print("  rank compared on %d, skipped %d within 0.3 bit; SRI compared on %d, skipped %d"
          % (rank_checked, rank_skipped, sri_checked, sri_skipped))
    check(worst_sv <= SINGULAR_TOLERANCE, "singular values %.2e" % worst_sv)
    check(worst_cos >= VECTOR_COSINE, "singular vectors %.5f" % worst_cos)
    check(orth < 0.01, "V not unitary %.2e" % orth)
    check(worst_cap <= CAPACITY_TOLERANCE, "capacities %.3f bit" % worst_cap)
    check(rank_checked >= matrices // 2 and sri_checked >= 10, "too few rank or SRI comparisons")


# Convergence rate at tau = 0

def check_convergence(rng):
    section("off-diagonal norm per sweep at tau = 0")
    history = []
    for _ in range(100):
        decomposition = qm.decompose(qm.initial_context(random_context(rng)), 0, 6, True)
        history.append([off_diagonal(context_matrix(s)) for s in decomposition.snapshots])
    history = np.array(history)
    for sweep, column in enumerate(history.T):
        print("  after sweep %d: median %.1e, worst %.1e" % (sweep, np.median(column), np.max(column)))

    slow = 0
    for row in history:
        for k in range(1, len(row) - 1):
            if row[k + 1] > max(OFF_FLOOR, QUADRATIC_FACTOR * row[k] ** 2):
                slow += 1
    print("  sweeps slower than off_k+1 <= max(%.1e, %.0f off_k^2): %d"
          % (OFF_FLOOR, QUADRATIC_FACTOR, slow))
    check(slow == 0, "%d sweeps converge slower than quadratically" % slow)
    check(np.all(history[:, 3:] <= OFF_FLOOR), "floor not reached by sweep 3")


# Orthogonal input keeps its norms

def check_orthogonal(rng):
    section("six sweeps at tau = 0 on orthogonal columns")
    worst = 0.0
    worst_permutation = 1.0
    for scale in ((24000, 16000, 8000, 2000), (20000, 20000, 20000, 20000), (1000, 6000, 14000, 23000)):
        unitary = st.unitary(rng, 8)[:, :4]
        matrix = unitary * np.array(scale)

        # keep every component inside the loader's range
        matrix *= min(1.0, 8191 / np.max(np.abs(np.concatenate([matrix.real, matrix.imag]))))
        columns = [[(int(round(matrix[r, c].real)), int(round(matrix[r, c].imag))) for r in range(8)]
                   for c in range(4)]
        quantized = context_matrix(qm.initial_context(columns))
        start = np.sort(np.sqrt(np.sum(np.abs(quantized) ** 2, axis=0)))
        decomposition = qm.decompose(qm.initial_context(columns), 0, 6)
        end = np.sort(np.sqrt(np.array(decomposition.norm_values(), float)))
        error = np.max(np.abs(end - start) / (ORTHOGONAL_NORM_LSB + ORTHOGONAL_NORM_RELATIVE * start))
        worst = max(worst, error)
        print("  %d passes, column norms %s -> %s"
              % (decomposition.passes, np.round(start).astype(int).tolist(),
                 np.round(end).astype(int).tolist()))

        # Jacobi sorts the columns by norm, so V of distinct norms is a permutation
        if len(set(scale)) == 4:
            largest = np.max(np.abs(v_float(decomposition)), axis=0)
            worst_permutation = min(worst_permutation, np.min(largest))
    print("  worst norm change %.2f of the limit (%d LSB + %.1f%%), smallest largest |V| of a column %.5f"
          % (worst, ORTHOGONAL_NORM_LSB, 100 * ORTHOGONAL_NORM_RELATIVE, worst_permutation))
    check(worst <= 1, "norms of orthogonal columns drift")
    check(worst_permutation > 0.999, "V of orthogonal columns is not a permutation")


# Partition cases of the review

def check_zero_input():
    section("zero-input group")
    beats = st.group_beats([np.zeros((8, 4))] * 24, 3, 1000, 1, 1)
    result = qm.run_segment(beats, 0, 6)
    record = result["groups"][0]["matrix"]
    report = qm.unpack_report(result["reports"][0])
    print("  capacities %s, report %s" % (record["capacities"], report))
    check(record["capacities"] == [0, 0, 0, 0], "zero input has nonzero capacity")
    check(report["capacity"] == 0 and report["rank"] == 1, "zero input report")


def check_rank_one(rng):
    section("rank-1 group with a 20 dB main layer")
    noise = 10000
    channel = st.channel_from_svd(rng, [math.sqrt(100 * noise), 0, 0, 0])
    beats = st.group_beats(st.estimates(rng, channel, 24, noise), 4, noise, 1, 1)
    result = qm.run_segment(beats, 0, 6)
    record = result["groups"][0]["matrix"]
    report = qm.unpack_report(result["reports"][0])
    rank, _, sums, _ = float_selection([st.group_matrix(beats)], [24], [noise])
    print("  model capacities %s bit, double %s bit, rank %d"
          % (["%.2f" % (c / 256) for c in record["capacities"]], ["%.2f" % c for c in sums],
             report["rank"]))
    check(report["rank"] == 1 and rank == 1, "rank-1 group reports rank %d" % report["rank"])


def check_count_scaling(rng):
    section("one channel at 24 and at 48 REs per port")
    noise = 3000
    channel = st.channel_from_svd(rng, np.sqrt(noise * np.array([10.0, 1.0, 0.3, 0.1])))
    res = st.estimates(rng, channel, 24, noise)
    doubled = [r for r in res for _ in range(2)]
    beats = st.group_beats(res, 5, noise, 1, 1) + st.group_beats(doubled, 6, noise, 1, 1)
    result = qm.run_segment(beats, 0, 6)
    first, second = (g["matrix"] for g in result["groups"])
    reports = [qm.unpack_report(r) for r in result["reports"]]
    print("  24 REs: capacities %s rank %d; 48 REs: capacities %s rank %d"
          % (first["capacities"], reports[0]["rank"], second["capacities"], reports[1]["rank"]))
    check(first["capacities"] == second["capacities"], "capacities differ with the RE count")
    check(reports[0]["rank"] == reports[1]["rank"] and reports[0]["sri"] == reports[1]["sri"],
          "rank or SRI differs with the RE count")


def review_case_beats(rng, user=7):
    """One user, group A then group B, noise-free estimates."""
    noise = 20000
    a = math.sqrt
    v_a = np.array([[a(0.4), a(0.6)], [a(0.6), -a(0.4)], [0, 0], [0, 0]])
    v_a = np.hstack([v_a, [[0, 0], [0, 0], [1, 0], [0, 1]]])
    v_b = np.array([[a(0.9), a(0.1)], [a(0.1), -a(0.9)], [0, 0], [0, 0]])
    v_b = np.hstack([v_b, [[0, 0], [0, 0], [1, 0], [0, 1]]])
    channel_a = st.channel_from_svd(rng, np.sqrt(noise * np.array([7.0, 0, 0, 0])), v_a)
    channel_b = st.channel_from_svd(rng, np.sqrt(noise * np.array([15.0, 4.0, 0, 0])), v_b)
    beats = st.group_beats([channel_a] * 24, user, noise, 1, 0)
    beats += st.group_beats([channel_b] * 24, user, noise, 0, 1)
    return beats, noise


def check_review_case(rng):
    section("SRI of the reported rank across two groups")
    beats, noise = review_case_beats(rng)
    result = qm.run_segment(beats, 0, 6)
    report = qm.unpack_report(result["reports"][0])
    records = [g["matrix"] for g in result["groups"]]
    for name, record in zip("AB", records):
        print("  group %s: capacities %s, rank-1 energies %s" % (name, record["capacities"], record["energies"][0]))
    print("  report %s" % report)

    # one energy vector per group, summed up to its own best rank, would pick port 1
    best_only = np.zeros(4)
    for record in records:
        best = int(np.argmax(record["capacities"])) + 1
        best_only += record["energies"][min(best, 3) - 1]
    print("  energies summed up to each group's own best rank: %s" % best_only.tolist())
    check(int(np.argmax(best_only)) != 0, "review case does not separate the two accumulation rules")
    check(report["rank"] == 1, "review case rank %d" % report["rank"])
    check(report["sri"] == 0x1, "review case SRI %x" % report["sri"])


# Framing and user-store rules

def check_rules(rng):
    section("framing, drop rules and user store")
    channel = st.random_channel(rng, 1500)
    res = st.estimates(rng, channel, 8, 2000)
    beats = []
    beats += st.group_beats(res, 10, 2000, 1, 0)
    beats += st.group_beats(res, 10, 2000, 0, 0, counts=[8, 8, 7, 8])
    beats += st.group_beats(res, 10, 2000, 0, 1)
    beats += st.group_beats(res, 11, 2000, 0, 1)
    beats += st.group_beats(res, 12, 2000, 1, 0, counts=[8, 8, 8, 0])
    beats += st.group_beats(res, 12, 2000, 0, 1, header_on_every_beat=False)
    beats += st.group_beats(st.estimates(rng, channel, 64, 2000), 13, 2000, 1, 1)
    result = qm.run_segment(beats, 0, 6)
    reports = [qm.unpack_report(r) for r in result["reports"]]
    print("  counters %s" % result["counters"])
    print("  reports %s" % [(r["user"], r["groups"]) for r in reports])
    expected = {"GROUPS_IN": 7, "GROUPS_DROPPED": 3, "MATRICES_DONE": 4,
                "REPORTS_SENT": 3, "CLOSED_USER_DROPS": 1}
    check(result["counters"] == expected, "counters %s" % result["counters"])
    check([(r["user"], r["groups"]) for r in reports] == [(10, 2), (12, 1), (13, 0)],
          "reports of the rule case")

    # skipping to the first group start
    head = st.group_beats(res, 20, 2000, 1, 1)[5:]
    result = qm.run_segment(head + beats[:len(head)], 0, 6)
    check(result["counters"]["GROUPS_IN"] == 0, "beats before a group start were taken")

    # word layouts
    x, y = [(1000, -2000), (-32768, 32767)], [(-5, 7), (12345, -4321)]
    rotated = [qm.rotate_element(a, b, 5000, 3000) for a, b in zip(x, y)]
    words = qm.rotator(qm.element_word(x), qm.element_word(y), 5000, 3000, False)
    check(words == (qm.element_word([r[0] for r in rotated]), qm.element_word([r[1] for r in rotated])),
          "rotator word differs from its elements")
    check(qm.rotator(11, 22, 5000, 3000, True) == (11, 22), "bypass changes the words")
    check(qm.element_word(x) == 0x7FFF8000F830_03E8 and qm.word_elements(qm.element_word(y)) == y,
          "column-store word layout")
    slot = qm.pack_slot_words(0, 5, [(1, -1)] + [(0, 0)] * 7, 24, 0,
                              {"user": 99, "first": 1, "last": 0, "noise": 0xBEEF})
    expected = [24 << 44 | 5 << 40 | 0x3FF << 10 | 1, 1 << 47 | 99 << 40, 0xBEEF << 40, 0]
    check(slot == expected, "port-buffer slot layout %s" % [hex(w) for w in slot])
    state = {"sums": [1, 2, 3, 65535], "fields": [(1, [1, 2, 3, 4]), (7, [15, 0, 0, 15]), (0, [0] * 4)],
             "groups": 127}
    check(qm.pack_user_words(state) == (0xFFFF_0003_0002_0001, (0x14321 | 0x7F00F << 19 | 127 << 57)),
          "user-store word layout")
    check(qm.pack_report(127, 2, 0b1010, 68, 0xABCD) == 0xABCD_44_A2_7F, "report layout")

    # energy fields
    check(qm.normalize_energies([15, 0, 3, 1]) == (0, [15, 0, 3, 1]), "energy exponent 0")
    check(qm.normalize_energies([16, 0, 3, 1]) == (1, [8, 0, 2, 1]), "energy exponent 1")
    check(qm.normalize_energies([5000, 0, 0, 0]) == (7, [15, 0, 0, 0]), "energy exponent limit")


def main():
    rng = np.random.default_rng(20261)
    check_constants()
    check_units(rng)
    check_single_rotation()
    check_random_svd(rng)
    check_convergence(rng)
    check_orthogonal(rng)
    check_zero_input()
    check_rank_one(rng)
    check_count_scaling(rng)
    check_review_case(rng)
    check_rules(rng)
    if failures:
        print("FAIL: %d checks" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
