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
    case = Case(threshold=0, sweep_cap=6, case_value=48)
    beats = []
    for k in range(40):
        beats += realistic_group(rng, 50 + k, count=48)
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
