#!/usr/bin/env python3
"""Port-buffer slots and expected core results from the model"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import quoll_model as qm  # noqa: E402
import stimulus as st  # noqa: E402

SUM_LIMIT = (1 << 21) - 1


def clip_sums(matrix):
    """8x4 complex matrix -> per port eight (I, Q) integer sums, s22."""
    ports = []
    for p in range(4):
        column = []
        for r in range(8):
            value = matrix[r, p]
            i = int(max(-SUM_LIMIT - 1, min(SUM_LIMIT, round(value.real))))
            q = int(max(-SUM_LIMIT - 1, min(SUM_LIMIT, round(value.imag))))
            column.append((i, q))
        ports.append(column)
    return ports


def scaled(rng, matrix, low_bits, high_bits):
    """Scale a matrix so that its largest element has about 2^bits."""
    peak = max(np.max(np.abs(matrix.real)), np.max(np.abs(matrix.imag)), 1e-12)
    bits = rng.uniform(low_bits, high_bits)
    return matrix * (2 ** bits) / peak


def group_matrix(rng, kind):
    if kind == "random":
        return scaled(rng, st.random_channel(rng, 1.0), 9, 21)
    if kind == "rank1":
        return scaled(rng, st.channel_from_svd(rng, [1.0, 0.0, 0.0, 0.0]), 12, 21)
    if kind == "rank2":
        return scaled(rng, st.channel_from_svd(rng, [1.0, 0.3, 0.0, 0.0]), 12, 21)
    if kind == "spread":
        return scaled(rng, st.channel_from_svd(rng, [1.0, 0.5, 0.1, 0.01]), 12, 21)
    if kind == "ports":
        # very different port powers give a spread of exponents
        matrix = st.random_channel(rng, 1.0)
        for p in range(4):
            matrix[:, p] *= 2.0 ** (-rng.integers(0, 13))
        return scaled(rng, matrix, 19, 21)
    if kind == "orthogonal":
        # columns already orthogonal, so pairs can pass on the first test
        q = st.unitary(rng, 8)[:, :4]
        return scaled(rng, q @ np.diag([1.0, 0.8, 0.6, 0.4]), 14, 20)
    if kind == "zero":
        return np.zeros((8, 4), complex)
    if kind == "full":
        sign = rng.choice([-1, 1], size=(8, 4)) + 1j * rng.choice([-1, 1], size=(8, 4))
        return sign * SUM_LIMIT
    raise ValueError(kind)


KINDS = ["random", "rank1", "rank2", "spread", "ports", "orthogonal", "random", "spread"]


def make_slot(rng, index, tau2, cap, dropped):
    header = {"user": int(rng.integers(0, 128)), "first": int(rng.integers(0, 2)),
              "last": int(rng.integers(0, 2)), "noise": int(rng.integers(0, 65536))}
    if index == 2:
        kind = "zero"
    elif index == 5:
        kind = "full"
    else:
        kind = KINDS[int(rng.integers(0, len(KINDS)))]
    sums = clip_sums(group_matrix(rng, kind))
    normalized = [qm.ingest_normalize(sums[p]) for p in range(4)]
    exponents = [e for e, _ in normalized]
    mantissas = [m for _, m in normalized]
    count = 0 if dropped else int(rng.integers(1, 64))

    words = [qm.pack_slot_words(p, exponents[p], mantissas[p], count, int(dropped), header)
             for p in range(4)]
    record = {"words": words, "header": header, "dropped": dropped, "count": count, "kind": kind}
    exponent, columns = qm.loader_align(exponents, mantissas)
    record["exponent"] = exponent
    if dropped:
        return record
    result = qm.decompose(qm.initial_context(columns), tau2, cap)
    record["norms"] = result.norms
    record["passes"] = result.passes
    record["drain"] = [[qm.column_words(result.columns[c])[4 + w] for c in range(4)]
                       for w in range(2)]
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--threshold", type=int, default=0)
    parser.add_argument("--cap", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dropped", type=float, default=0.1)
    parser.add_argument("--change-at", type=int, default=-1,
                        help="slot from which the second threshold and cap apply")
    parser.add_argument("--threshold2", type=int, default=0)
    parser.add_argument("--cap2", type=int, default=6)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    slots = []
    for index in range(args.count):
        changed = 0 <= args.change_at <= index
        tau2 = qm.threshold_square(args.threshold2 if changed else args.threshold)
        cap = qm.clamp_sweep_cap(args.cap2 if changed else args.cap)
        dropped = index > 0 and rng.random() < args.dropped
        slots.append(make_slot(rng, index, tau2, cap, dropped))

    with open(os.path.join(args.out, "slots.hex"), "w") as f:
        for slot in slots:
            for w in range(4):
                for p in range(4):
                    f.write("%016x\n" % slot["words"][p][w])

    # header: empty, user, first, last, noise, count, exponent, passes
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for slot in slots:
            h = slot["header"]
            passes = slot.get("passes", 0)
            word = (int(slot["dropped"]) | h["user"] << 1 | h["first"] << 8 | h["last"] << 9
                    | h["noise"] << 10 | slot["count"] << 26 | slot["exponent"] << 32
                    | passes << 36)
            f.write("%016x\n" % word)

    # final norms and shifts: a0, b0, a1, b1 (17 bits each), s0, s1 (5 bits)
    with open(os.path.join(args.out, "norms.hex"), "w") as f:
        for slot in slots:
            value = 0
            if not slot["dropped"]:
                (a0, s0), (b0, _), (a1, s1), (b1, _) = slot["norms"]
                value = a0 | b0 << 17 | a1 << 34 | b1 << 51 | s0 << 68 | s1 << 73
            f.write("%020x\n" % value)

    # drained V words: word 4 of columns 0 to 3, then word 5
    with open(os.path.join(args.out, "drain.hex"), "w") as f:
        for slot in slots:
            for w in range(2):
                for c in range(4):
                    f.write("%016x\n" % (slot["drain"][w][c] if not slot["dropped"] else 0))

    kept = [s for s in slots if not s["dropped"]]
    passes = [s["passes"] for s in kept]
    change = ""
    if args.change_at >= 0:
        change = ", threshold %d and cap %d from slot %d" % (args.threshold2, args.cap2, args.change_at)
    print("core cases: %d slots (%d dropped), threshold %d, cap %d%s, passes %d to %d"
          % (len(slots), len(slots) - len(kept), args.threshold, args.cap, change, min(passes), max(passes)))


if __name__ == "__main__":
    main()
