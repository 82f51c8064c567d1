#!/usr/bin/env python3
"""Quoll-SVD testbench cases"""

import collections
import math
import os
import shutil
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import quoll_model as qm  # noqa: E402
import stimulus as st  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
NO_CHANGE = 0xFFFFFFFF
RES = 24


class Case:
    def __init__(self, threshold=0, sweep_cap=6, case_value=0):
        self.threshold = threshold
        self.sweep_cap = sweep_cap
        self.case_value = case_value
        self.threshold_change = None
        self.segments = []

    def add_segment(self, beats, report_limit=None):
        self.segments.append((beats, report_limit))


# Channel mixes

def realistic_channel(rng, noise):
    """A random channel whose per-element SNR is -10 to 15 dB."""
    snr = 10 ** rng.uniform(-1.0, 1.5)
    rms = math.sqrt(noise * snr)
    if rng.random() < 0.5:
        return st.random_channel(rng, rms)
    profile = 10 ** (-rng.uniform(0, 8.0, 4).cumsum() / 10)
    return st.channel_from_svd(rng, rms * 2 * profile / np.sqrt(np.mean(profile ** 2)))


def realistic_group(rng, user, count=RES, first=1, last=1):
    noise = int(10 ** rng.uniform(3.0, 4.6))
    channel = realistic_channel(rng, noise)
    return st.group_beats(st.estimates(rng, channel, count, noise), user, noise, first, last)


def orthogonal_group(rng, user):
    """Nearly orthogonal columns, so the first check passes."""
    noise = 2000
    singular = np.array([3000, 2200, 1500, 800]) * rng.uniform(0.7, 1.3)
    channel = st.channel_from_svd(rng, singular, np.eye(4))
    return st.group_beats(st.estimates(rng, channel, RES, noise), user, noise, 1, 1)


def deficient_group(rng, user, rank=3):
    """Noise-free rank-deficient channel: the empty columns hold only rounding,
    so their correlation never passes a nonzero threshold."""
    singular = np.zeros(4)
    singular[:rank] = np.sort(rng.uniform(800, 3000, rank))[::-1]
    channel = st.channel_from_svd(rng, singular)
    return st.group_beats([channel] * RES, user, 2000, 1, 1)


def noisy_deficient_group(rng, user):
    noise = 3000
    channel = st.channel_from_svd(rng, [3000, 2000, 1000, 0])
    return st.group_beats(st.estimates(rng, channel, RES, noise), user, noise, 1, 1)


# Cases

def make_workload(rng):
    case = Case(threshold=0, sweep_cap=6, case_value=RES)
    beats = []
    for k in range(200):
        beats += realistic_group(rng, k % qm.MAX_USERS)
    case.add_segment(beats)
    return case


def make_reset_clk(rng):
    case = Case(threshold=0, sweep_cap=6, case_value=40)
    beats = []
    for k in range(12):
        beats += realistic_group(rng, k)
    beats += realistic_group(rng, 12)[:40]
    case.add_segment(beats, report_limit=11)
    beats = []
    for k in range(6):
        beats += realistic_group(rng, 20 + k)
    case.add_segment(beats)
    return case


def make_reset_cfg(rng):
    case = Case(threshold=0, sweep_cap=6, case_value=10)
    beats = []
    for k in range(20):
        beats += realistic_group(rng, 30 + k)
    case.add_segment(beats)
    return case


def make_backpressure(rng):
    case = Case(threshold=0x0800, sweep_cap=6, case_value=10000)
    tau2 = qm.threshold_square(case.threshold)

    # first group must run to the cap
    while True:
        beats = deficient_group(rng, 0)
        if run_alone(beats, tau2, 6) == 6:
            break
    for k in range(30):
        while True:
            group = orthogonal_group(rng, 1 + k)
            if run_alone(group, tau2, 6) == 1:
                break
        beats += group
    for k in range(60):
        beats += realistic_group(rng, 31 + k)
    case.add_segment(beats)
    return case


def make_threshold(rng):
    case = Case(threshold=0x0800, sweep_cap=6, case_value=None)
    makers = (orthogonal_group, realistic_group, noisy_deficient_group, deficient_group)
    beats = []
    for k in range(150):
        beats += makers[k % len(makers)](rng, k % qm.MAX_USERS)
    case.add_segment(beats)
    return case


def make_corner(rng):
    case = Case(threshold=0, sweep_cap=6)
    beats = []
    noise = 4000

    # zero input
    beats += st.group_beats([np.zeros((8, 4))] * RES, 0, noise, 1, 1)

    # rank 1 with a 20 dB main layer
    channel = st.channel_from_svd(rng, [math.sqrt(100 * noise), 0, 0, 0])
    beats += st.group_beats(st.estimates(rng, channel, RES, noise), 1, noise, 1, 1)

    # one channel at 24 and at 48 REs per port, each RE sent twice
    channel = st.channel_from_svd(rng, np.sqrt(noise * np.array([10.0, 1.0, 0.3, 0.1])))
    res = st.estimates(rng, channel, RES, noise)
    beats += st.group_beats(res, 2, noise, 1, 1)
    beats += st.group_beats([r for r in res for _ in range(2)], 3, noise, 1, 1)

    # unequal port counts in the middle of a user
    beats += realistic_group(rng, 4, first=1, last=0)
    channel = realistic_channel(rng, noise)
    beats += st.group_beats(st.estimates(rng, channel, RES, noise), 4, noise, 0, 0,
                            counts=[RES, RES, RES - 1, RES])
    beats += realistic_group(rng, 4, first=0, last=1)

    # malformed first group still opens the user
    beats += st.group_beats(st.estimates(rng, channel, RES, noise), 5, noise, 1, 0,
                            counts=[RES, RES, RES, 0])
    beats += realistic_group(rng, 5, first=0, last=0)
    beats += realistic_group(rng, 5, first=0, last=1)

    # malformed last group still sends the report
    beats += realistic_group(rng, 6, first=1, last=0)
    beats += realistic_group(rng, 6, first=0, last=0)
    beats += st.group_beats(st.estimates(rng, channel, RES + 1, noise), 6, noise, 0, 1,
                            counts=[RES + 1, RES, RES, RES])

    # closed user without the first-group flag
    beats += realistic_group(rng, 7, first=0, last=1)

    # SRI of the reported rank over two groups
    beats += review_case_groups(rng, 8)

    # noise variance 0, header on the last beat only
    channel = st.random_channel(rng, 300)
    beats += st.group_beats(st.estimates(rng, channel, RES, 50), 9, 0, 1, 1,
                            header_on_every_beat=False)

    # 1 RE and 63 REs, ports in blocks
    beats += realistic_group(rng, 10, count=1)
    noise = 5000
    channel = realistic_channel(rng, noise)
    beats += st.group_beats(st.estimates(rng, channel, 63, noise), 11, noise, 1, 1, order="ports")

    # 64 REs is dropped, and its empty entry still opens and reports
    beats += realistic_group(rng, 12, count=64)

    # a first group while open restarts the user
    beats += realistic_group(rng, 127, first=1, last=0)
    beats += realistic_group(rng, 127, first=1, last=1)

    # Send dropped groups of one to three beats back to back, so that each
    # closes while the slot sequence of the one before is still running.
    channel = realistic_channel(rng, noise)
    res = st.estimates(rng, channel, 1, noise)
    beats += st.group_beats(res, 13, noise, 1, 0, counts=[1, 0, 0, 0])
    beats += st.group_beats(res, 13, noise, 0, 1, counts=[1, 1, 0, 0])
    beats += st.group_beats(res, 14, noise, 1, 0, counts=[1, 1, 1, 0])
    beats += realistic_group(rng, 14, first=0, last=0)
    beats += st.group_beats(res, 14, noise, 0, 1, counts=[0, 1, 0, 0])
    for user in (15, 16, 17):
        beats += st.group_beats(res, user, noise, 0, 1, counts=[1, 0, 0, 0])

    case.add_segment(beats)
    return case


def review_case_groups(rng, user):
    """Group A: s1^2/noise 7, v1 energies (0.4, 0.6, 0, 0). Group B: 15 and 4,
    v1 (0.9, 0.1, 0, 0), v2 (0.1, 0.9, 0, 0). Rank 1 with port 0 is right."""
    noise = 20000
    root = math.sqrt
    groups = []
    for (p, q), layers, first, last in (((0.4, 0.6), [7.0, 0, 0, 0], 1, 0),
                                        ((0.9, 0.1), [15.0, 4.0, 0, 0], 0, 1)):
        v = np.array([[root(p), root(q), 0, 0], [root(q), -root(p), 0, 0],
                      [0, 0, 1, 0], [0, 0, 0, 1]])
        channel = st.channel_from_svd(rng, np.sqrt(noise * np.array(layers)), v)
        groups += st.group_beats([channel] * RES, user, noise, first, last)
    return groups


SATURATING_GROUPS = 130


def make_fullscale(rng):
    case = Case(threshold=0, sweep_cap=6, case_value=68)
    beats = []

    # orthogonal full-scale columns with noise 0 saturate every layer's SNR
    for k in range(68):
        v = st.unitary(rng, 4)
        channel = st.unitary(rng, 8)[:, :4] @ v.conj().T * 30000
        beats += st.group_beats([channel] * RES, 40, 0, int(k == 0), int(k == 67))

    # two layers at full scale on ports 1 and 3
    for k in range(8):
        v = np.zeros((4, 4), complex)
        v[[1, 3], :2] = st.unitary(rng, 2)
        v[[0, 2], 2:] = st.unitary(rng, 2)
        channel = st.channel_from_svd(rng, [40000, 30000, 0, 0], v)
        beats += st.group_beats([channel] * RES, 41, 0, int(k == 0), int(k == 7))

    for k in range(3):
        beats += realistic_group(rng, 42, first=int(k == 0), last=int(k == 2))

    # S_4 saturates after 114 such groups and G after 127
    for k in range(SATURATING_GROUPS):
        v = st.unitary(rng, 4)
        channel = st.unitary(rng, 8)[:, :4] @ v.conj().T * 30000
        beats += st.group_beats([channel] * 4, 43, 0, int(k == 0),
                                int(k == SATURATING_GROUPS - 1))
    case.add_segment(beats)
    return case


def make_counters(rng):
    case = Case(threshold=0, sweep_cap=6, case_value=10)
    case.threshold_change = (10, 0x2000)
    beats = []
    for k in range(1000):
        beats += realistic_group(rng, k % qm.MAX_USERS, count=4)
    case.add_segment(beats)
    return case


def make_ingest48(rng):
    # SWEEP_CAP is written as 7, which is used as 6
    case = Case(threshold=0, sweep_cap=7, case_value=48)
    beats = []
    for k in range(40):
        beats += realistic_group(rng, 50 + k, count=48)
    case.add_segment(beats)
    return case


# Selection case

SELECTION_THRESHOLD = 0x6000
SELECTION_RES = 4
ENERGY_BOUNDARY = 7 << 24
ENERGY_MARGIN = 1 << 14


def first_context(beats):
    """Context of a group as the loader writes it."""
    group = qm.frame_groups(beats)[0]
    normalized = [qm.ingest_normalize(group.port_sums(p)) for p in range(4)]
    _, columns = qm.loader_align([e for e, _ in normalized], [m for _, m in normalized])
    return qm.initial_context(columns)


def first_test(beats, tau2, x, y):
    """Angle-unit result of pair (x, y) at the reduction-only pass."""
    context = first_context(beats)
    return qm.angle_unit(*qm.reduction(context[x], context[y]), tau2)


def orthogonal_columns(rng, snr_db, noise):
    """Orthogonal columns whose per-port SNRs are given in dB."""
    powers = noise * 10 ** (np.asarray(snr_db, float) / 10)
    return st.unitary(rng, 8)[:, :4] @ np.diag(np.sqrt(powers))


def plain_group(channel, user, noise, first=1, last=1):
    return st.group_beats([channel] * SELECTION_RES, user, noise, first, last)


def test_sides(beats, tau2, x, y):
    """Both sides of the first convergence test of pair (x, y): cm^2 * 2^16,
    a_n * b_n and b_n."""
    context = first_context(beats)
    a, b, c_r, c_i = qm.reduction(context[x], context[y])
    shift = qm.norm_shift(a, b)
    a_n, b_n, cr_n, ci_n = (qm.round_shift(v, shift) for v in (a, b, c_r, c_i))
    u, v = cr_n << 2, ci_n << 2
    if u < 0:
        u, v = -u, -v
    kc, _ = qm.cordic_vector(u, v, 0)
    cm = (kc * qm.IK + (1 << 17)) >> 18
    return cm * cm * (1 << 16), a_n * b_n, b_n


def weak_pair_group(rng, user, tau2):
    """Columns 2 and 3 are weak and partly along each other. b_n is 32 to
    63, and the pair passes its first test with a_n * b_n less than 64 above
    the smallest product that passes. Noise 1 makes every layer count at
    rank 4."""
    while True:
        basis = st.unitary(rng, 8)
        strong = 20000.0
        rho2 = rng.uniform(0.10, 0.16)
        second = rng.uniform(25.0, 45.0)
        third = rng.uniform(8.0, 16.0)
        phase = np.exp(2j * np.pi * rng.random())
        columns = [0.8 * strong * basis[:, 0], 0.7 * strong * basis[:, 1], second * basis[:, 2],
                   third * (math.sqrt(rho2) * phase * basis[:, 2] + math.sqrt(1 - rho2) * basis[:, 3])]
        beats = plain_group(np.stack(columns, axis=1), user, 1)
        square, area, b_n = test_sides(beats, tau2, 2, 3)
        if 32 <= b_n < 64 and tau2 * (area - 64) <= square < tau2 * area:
            return beats


def energy_boundary_group(rng, user, port, rival, tau2):
    """Rank-1 channel whose leading V element on the port has |v|^2 less than
    2^14 below the 3-to-4 rounding step of g, with the rival port at 4 when it
    is the higher port and at 3 when it is the lower, so that one LSB more on
    the port would move the SRI to it."""
    noise = 20000
    sigma = math.sqrt(noise * 10 ** 1.2)
    while True:
        powers = np.zeros(4)
        powers[port] = 7 / 16 - rng.uniform(0, 2e-4)
        powers[rival] = 0.5 if rival > port else 0.375
        rest = [p for p in range(4) if p not in (port, rival)]
        share = rng.uniform(0.3, 0.7)
        left = 1 - powers[port] - powers[rival]
        powers[rest[0]], powers[rest[1]] = left * share, left * (1 - share)
        v = np.sqrt(powers) * np.exp(2j * np.pi * rng.random(4))
        channel = sigma * np.outer(st.unitary(rng, 8)[:, 0], v.conj())
        beats = plain_group(channel, user, noise)
        record = qm.process_group(qm.frame_groups(beats)[0], tau2, 6)
        v_i, v_q = record["decomposition"].v_matrix()[port][record["order"][0]]
        if not ENERGY_BOUNDARY - ENERGY_MARGIN <= v_i * v_i + v_q * v_q < ENERGY_BOUNDARY:
            continue
        rank, sri, _ = qm.choose_report(qm.user_restart(record))
        raised = [list(row) for row in record["energies"]]
        raised[0][port] += 1
        _, raised_sri, _ = qm.choose_report(qm.user_restart(dict(record, energies=raised)))
        if rank == 1 and raised_sri != sri:
            return beats


def near_tie_user(rng, user, tau2, count):
    """count realistic groups of one user, with the header noise chosen so
    that the two largest capacity sums differ by at most one LSB."""
    while True:
        noise = int(10 ** rng.uniform(3.0, 4.0))
        res = [st.estimates(rng, realistic_channel(rng, noise), SELECTION_RES, noise)
               for _ in range(count)]
        flags = [(int(k == 0), int(k == count - 1)) for k in range(count)]
        beats = []
        for estimates, (first, last) in zip(res, flags):
            beats += st.group_beats(estimates, user, noise, first, last)
        records = [qm.process_group(group, tau2, 6) for group in qm.frame_groups(beats)]

        # scan the header noise, which moves only the selection
        for header_noise in range(max(1, noise // 4), min(0xFFFF, noise * 4), max(1, noise // 256)):
            sums = [0, 0, 0, 0]
            for record in records:
                decomposition = record["decomposition"]
                _, _, capacities, _ = qm.select(decomposition.norms, decomposition.v_matrix(),
                                                record["exponent"], record["count"], header_noise)
                sums = [min(qm.SUM_SATURATE, s + c) for s, c in zip(sums, qm.contributions(capacities))]
            best, second = sorted(sums, reverse=True)[:2]
            if best - second <= 1:
                beats = []
                for estimates, (first, last) in zip(res, flags):
                    beats += st.group_beats(estimates, user, header_noise, first, last)
                return beats


def make_selection(rng):
    case = Case(threshold=SELECTION_THRESHOLD, sweep_cap=6)
    tau2 = qm.threshold_square(case.threshold)
    noise = 20000
    beats = []
    user = 0

    # unsorted orthogonal columns, stronger pair on engine 1
    for snr_db in ([0, -3, 3, 1], [3, 0, 10, 8], [5, 6, 8, 12], [-2, 1, 4, 7],
                   [8, 2, 12, 10], [1, 4, 2, 9], [6, 6, 9, 9], [-4, 0, 6, -1]):
        beats += plain_group(orthogonal_columns(rng, snr_db, noise), user, noise)
        user += 1

    # two groups whose rank-2 and rank-3 energies sit on different ports
    for first_db, second_db in (([20, 18, 3, -5], [-5, 3, 20, 18]),
                                ([3, -5, 20, 18], [20, 18, -5, 3]),
                                ([18, 3, 20, -5], [-5, 18, 3, 20]),
                                ([14, 12, 2, -6], [-6, 2, 14, 12])):
        beats += plain_group(orthogonal_columns(rng, first_db, noise), user, noise, 1, 0)
        beats += plain_group(orthogonal_columns(rng, second_db, noise), user, noise, 0, 1)
        user += 1

    # weak column near the pass boundary
    for _ in range(8):
        beats += weak_pair_group(rng, user, tau2)
        user += 1

    # Put a leading-layer energy at a rounding step. Port 0 is left out:
    # its V element of the leading column comes out in steps too coarse to
    # land within the margin.
    for port in range(1, 4):
        for rival in range(4):
            if rival != port:
                beats += energy_boundary_group(rng, user, port, rival, tau2)
                user += 1

    # rank decisions near a tie
    for count in (2, 3, 4, 5) * 4:
        beats += near_tie_user(rng, user, tau2, count)
        user += 1

    case.case_value = user
    case.add_segment(beats)
    return case


# One-sweep case

def residual_after(phi, iteration):
    """Angle left after the given iteration of the rotation by -phi."""
    alpha = qm.wrap(-phi, 16)
    if alpha > 16384:
        alpha -= 16384
    elif alpha < -16384:
        alpha += 16384
    for i in range(iteration + 1):
        alpha = alpha - qm.ATAN[i] if alpha >= 0 else alpha + qm.ATAN[i]
    return alpha


def phase_edge_group(rng, user, engine, iteration, phis):
    """A pair of equal, fully correlated weak columns on one engine and two
    strong columns on the other. The pair's phase puts the residual after the
    iteration 0 to 15 LSB above zero. The weak pair keeps shift 0, so the
    column left over by the rotation, made only of rounding and angle error,
    reaches S_4 through its norm."""
    pair = (0, 1) if engine == 0 else (2, 3)
    others = (2, 3) if engine == 0 else (0, 1)
    while True:
        target = phis[rng.integers(len(phis))]
        psi = (target + rng.uniform(-1, 1)) * 2 * math.pi / 65536
        basis = st.unitary(rng, 8)
        columns = [None] * 4
        columns[others[0]] = 18000.0 * basis[:, 0]
        columns[others[1]] = 16000.0 * basis[:, 1]
        columns[pair[0]] = 300.0 * basis[:, 2]
        columns[pair[1]] = columns[pair[0]] * np.exp(1j * psi)
        beats = plain_group(np.stack(columns, axis=1), user, 1)
        phi, _, _, _, _, shift = first_test(beats, 0, *pair)
        if shift == 0 and 0 <= residual_after(phi, iteration) < 16:
            return beats


def make_one_sweep(rng):
    case = Case(threshold=0, sweep_cap=0, case_value=1)
    beats = []
    user = 0

    # phase residual just above zero, three groups per iteration and engine
    for iteration in range(2, 10):
        phis = [phi for phi in range(-32768, 32768) if 0 <= residual_after(phi, iteration) < 16]
        for engine in (0, 1):
            for _ in range(3):
                beats += phase_edge_group(rng, user, engine, iteration, phis)
                user += 1

    case.add_segment(beats)
    return case


CASES = (
    ("workload", make_workload),
    ("reset_clk", make_reset_clk),
    ("reset_cfg", make_reset_cfg),
    ("backpressure", make_backpressure),
    ("threshold", make_threshold),
    ("corner", make_corner),
    ("fullscale", make_fullscale),
    ("counters", make_counters),
    ("ingest48", make_ingest48),
    ("selection", make_selection),
    ("one_sweep", make_one_sweep),
)


# Model runs and files

def run_alone(beats, tau2, sweep_cap):
    group = qm.frame_groups(beats)[0]
    return qm.process_group(group, tau2, sweep_cap)["sweeps"]


def beat_line(beat):
    tdata, tuser, tlast = beat
    return "%072x" % ((tlast & 1) << 284 | (tuser & 0xFFFFFFF) << 256 | tdata)


def matrix_line(segment, group):
    header = group["header"]
    matrix = group["matrix"]
    fields = ["%d" % segment, "%d" % group["index"], "%d" % header["user"],
              "%d%d" % (header["first"], header["last"]), ",".join(map(str, group["counts"]))]
    if matrix is None:
        fields += ["dropped", "-", "-", "-"]
    else:
        fields += ["%d" % matrix["exponent"], "%d" % matrix["sweeps"], "%d" % matrix["passes"],
                   ",".join("%d" % c for c in matrix["capacities"])]
    fields.append("-" if group["report"] is None else "%016x" % group["report"])
    if group["closed_drop"]:
        fields.append("closed")
    return " ".join(fields)


def write_case(name, case):
    directory = os.path.join(CASES_DIR, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    beats_lines = []
    reports = []
    matrix_lines = ["# segment group user first,last counts E sweeps passes C1..C4 report"]
    segment_words = []
    sweeps = collections.Counter()
    ranks = collections.Counter()
    groups = matrices = 0
    cycles = 0
    for index, (beats, limit) in enumerate(case.segments):
        result = qm.run_segment(beats, case.threshold, case.sweep_cap, case.threshold_change)
        expected = result["reports"] if limit is None else result["reports"][:limit]
        beats_lines += [beat_line(b) for b in beats]
        reports += expected
        segment_words += [len(beats), len(expected)]
        counters = result["counters"]
        groups += counters["GROUPS_IN"]
        for group in result["groups"]:
            matrix_lines.append(matrix_line(index, group))
            if group["matrix"] is not None:
                matrices += 1
                sweeps[group["matrix"]["sweeps"]] += 1
                cycles += 6 * group["matrix"]["passes"] + 2
        for report in expected:
            ranks[qm.unpack_report(report)["rank"]] += 1

    # the threshold case must end in at least three different sweep counts
    if case.case_value is None:
        if len(sweeps) < 3:
            raise SystemExit("%s: only %d sweep counts" % (name, len(sweeps)))
        case.case_value = len(sweeps)

    while len(segment_words) < 4:
        segment_words.append(0)
    change_index, change_value = case.threshold_change or (NO_CHANGE, case.threshold)
    config = [case.threshold, case.sweep_cap] + segment_words + [
        counters["GROUPS_IN"], counters["GROUPS_DROPPED"], counters["MATRICES_DONE"],
        counters["REPORTS_SENT"], counters["CLOSED_USER_DROPS"],
        change_value, change_index, groups, case.case_value]

    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        handle.write("\n".join(beats_lines) + "\n")
    with open(os.path.join(directory, "reports.hex"), "w") as handle:
        handle.write("".join("%016x\n" % r for r in reports))
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write("".join("%08x\n" % (w & 0xFFFFFFFF) for w in config))
    with open(os.path.join(directory, "matrices.txt"), "w") as handle:
        handle.write("# Generated by python3 model/make_cases.py; do not edit.\n")
        handle.write("\n".join(matrix_lines) + "\n")

    print("%-12s %5d beats %4d groups %4d matrices %4d reports  sweeps %s  ranks %s  "
          "read cycles %d" % (name, len(beats_lines), groups, matrices, len(reports),
                              dict(sorted(sweeps.items())), dict(sorted(ranks.items())), cycles),
          flush=True)
    return matrices, sweeps


def main():
    selected = sys.argv[1:]
    total = 0
    for seed, (name, maker) in enumerate(CASES):
        if selected and name not in selected:
            continue
        case = maker(np.random.default_rng(7100 + seed))
        matrices, _ = write_case(name, case)
        total += matrices
    print("total %d matrices" % total)


if __name__ == "__main__":
    main()
