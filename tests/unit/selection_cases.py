#!/usr/bin/env python3
"""Selection unit cases from the bit-exact model"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import quoll_model as model  # noqa: E402

V_ONE = 16384


def entry(user, first, last, empty=False, count=1, noise=1, exponent=0,
          norms=((0, 0), (0, 0), (0, 0), (0, 0)), v=None):
    if v is None:
        v = identity_v()
    return {"user": user, "first": first, "last": last, "empty": empty,
            "count": count, "noise": noise, "exponent": exponent,
            "norms": [tuple(n) for n in norms], "v": v}


def identity_v():
    return [[(V_ONE if r == c else 0, 0) for c in range(4)] for r in range(4)]


def unitary_v(rng, spread=1.0):
    """A random unitary 4x4 in Q1.14, by Gram-Schmidt of random columns."""
    columns = []
    for _ in range(4):
        vec = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        for other in columns:
            dot = sum(o.conjugate() * x for o, x in zip(other, vec))
            vec = [x - dot * o for x, o in zip(vec, other)]
        size = math.sqrt(sum(abs(x) ** 2 for x in vec))
        columns.append([x / size for x in vec])
    return [[quantize(columns[c][r] * spread) for c in range(4)] for r in range(4)]


def quantize(value):
    def one(x):
        return max(-32768, min(32767, int(round(x * V_ONE))))
    return (one(value.real), one(value.imag))


def random_v(rng):
    pick = rng.random()
    if pick < 0.6:
        return unitary_v(rng)
    if pick < 0.8:
        return unitary_v(rng, spread=rng.uniform(1.0, 1.99))
    edges = (-32768, 32767, -32767, 0, 1, -1)
    return [[(rng.choice(edges) if rng.random() < 0.3 else rng.randint(-32768, 32767),
              rng.choice(edges) if rng.random() < 0.3 else rng.randint(-32768, 32767))
             for _ in range(4)] for _ in range(4)]


def random_norm(rng):
    bits = rng.randint(0, 17)
    value = rng.getrandbits(bits) if bits else 0
    if rng.random() < 0.05:
        value = (1 << 17) - 1
    return value


def random_numbers(rng):
    """RE count, noise, exponent and norms. Most entries aim at a layer SNR
    spread evenly in log2 over the whole Q20.10 range, and a few take the
    extreme values of every field."""
    if rng.random() < 0.15:
        count = rng.choice((1, 63))
        noise = rng.choice((0, 1, 65535))
        exponent = rng.choice((0, 12, 15))
        shifts = [rng.choice((0, 19, 31)) for _ in range(2)]
        return count, noise, exponent, [(random_norm(rng), shifts[c // 2]) for c in range(4)]
    count = rng.randint(1, 63)
    noise = int(2 ** rng.uniform(0, 16))
    exponent = rng.randint(0, 6)
    denominator = count * count * max(noise, 1)
    shifts = [rng.randint(0, 19), 0]
    target = 2 ** rng.uniform(-2, 31)
    while True:
        lead = int(target * denominator / 2 ** (shifts[0] + 2 * exponent + 2))
        if lead < (1 << 17) or shifts[0] == 19:
            break
        shifts[0] += 1
    lead = min(lead, (1 << 17) - 1)
    shifts[1] = max(0, shifts[0] - rng.randint(0, 6))
    values = [lead]
    for c in range(1, 4):
        values.append(lead if rng.random() < 0.1 else int(lead * 2 ** -rng.uniform(0, 16)))
    rng.shuffle(values)
    return count, noise, exponent, [(values[c], shifts[c // 2]) for c in range(4)]


# Cases

def case_random(rng, size=300, users=16):
    entries = []
    is_open = [False] * users
    for _ in range(size):
        user = rng.randrange(users)
        first = rng.random() < (0.7 if not is_open[user] else 0.1)
        last = rng.random() < 0.15
        empty = rng.random() < 0.15
        count, noise, exponent, norms = random_numbers(rng)
        if empty:
            entries.append(entry(user, first, last, empty=True, count=0, noise=noise, exponent=exponent))
        else:
            entries.append(entry(user, first, last, count=count, noise=noise, exponent=exponent,
                                 norms=norms, v=random_v(rng)))
        if first or is_open[user]:
            is_open[user] = not last
    return entries


def case_empty_flags(rng):
    full = dict(count=24, noise=300, exponent=3,
                norms=((90000, 6), (40000, 6), (20000, 2), (100, 2)))
    return [
        # an empty first entry opens the user with nothing, then a group adds
        entry(3, True, False, empty=True),
        entry(3, False, False, v=unitary_v(rng), **full),
        # an empty entry of an open user changes nothing
        entry(3, False, False, empty=True),
        # an empty last entry still reports
        entry(3, False, True, empty=True),
        # an empty first and last entry reports rank 1, port 0, no groups
        entry(9, True, True, empty=True),
        # an empty entry of a closed user is a closed-user drop
        entry(9, False, True, empty=True),
        # an empty first entry restarts an open user
        entry(4, True, False, v=unitary_v(rng), **full),
        entry(4, True, False, empty=True),
        entry(4, False, True, v=unitary_v(rng), **full),
    ]


def case_closed_drop(rng):
    full = dict(count=12, noise=40, exponent=1,
                norms=((70000, 3), (30000, 3), (5000, 1), (700, 1)))
    return [
        entry(20, False, False, v=unitary_v(rng), **full),
        entry(20, False, True, v=unitary_v(rng), **full),
        entry(21, True, True, v=unitary_v(rng), **full),
        entry(21, False, True, v=unitary_v(rng), **full),
        entry(21, False, False, empty=True),
        entry(22, True, False, v=unitary_v(rng), **full),
        entry(22, False, True, v=unitary_v(rng), **full),
    ]


def case_restart(rng):
    weak = dict(count=48, noise=5000, exponent=0,
                norms=((3000, 0), (200, 0), (50, 0), (10, 0)))
    strong = dict(count=8, noise=20, exponent=4,
                  norms=((120000, 9), (110000, 9), (90000, 8), (60000, 8)))
    return [
        entry(7, True, False, v=unitary_v(rng), **weak),
        entry(7, False, False, v=unitary_v(rng), **weak),
        entry(7, False, False, v=unitary_v(rng), **weak),
        entry(7, True, False, v=unitary_v(rng), **strong),
        entry(7, False, True, v=unitary_v(rng), **strong),
    ]


def case_full_scale(rng):
    """68 groups whose every layer saturates the SNR."""
    big = dict(count=1, noise=1, exponent=15,
               norms=(((1 << 17) - 1, 31),) * 4)
    entries = []
    for g in range(68):
        entries.append(entry(11, g == 0, g == 67, v=unitary_v(rng), **big))
    return entries


def case_saturation(rng):
    """150 groups of one user at full scale with the largest V elements, so
    that G, the capacity sums and the energy fields all saturate."""
    big = dict(count=1, noise=1, exponent=15, norms=(((1 << 17) - 1, 31),) * 4)
    corner = [[(-32768, -32768) if (r + c) % 2 else (32767, 32767) for c in range(4)] for r in range(4)]
    return [entry(12, g == 0, g == 149, v=corner, **big) for g in range(150)]


def snr_norm(snr):
    """a_n with s = 5, E = 0, n = 1 and noise 1024, so y = 1024 * snr."""
    return (int(round(snr * (1 << 13))), 5)


def sri_v(e0, e1):
    """V whose first two columns hold energy e0 and e1 of port 0."""
    a, b = math.sqrt(e0), math.sqrt(1 - e0)
    c, d = math.sqrt(e1), math.sqrt(1 - e1)
    v = identity_v()
    v[0][0], v[1][0] = quantize(complex(a)), quantize(complex(b))
    v[0][1], v[1][1] = quantize(complex(-c if e1 < 1 else c)), quantize(complex(d))
    return v


def case_sri(rng):
    group_a = entry(30, True, False, count=1, noise=1024, exponent=0,
                    norms=(snr_norm(7), (0, 5), (0, 0), (0, 0)), v=sri_v(0.4, 0.6))
    group_b = entry(30, False, True, count=1, noise=1024, exponent=0,
                    norms=(snr_norm(15), snr_norm(4), (0, 0), (0, 0)), v=sri_v(0.9, 0.1))
    return [group_a, group_b]


def case_burst(rng):
    entries = []
    for i in range(200):
        user = i % 40
        count, noise, exponent, norms = random_numbers(rng)
        entries.append(entry(user, True, True, count=count, noise=noise, exponent=exponent,
                             norms=norms, v=random_v(rng)))
    return entries


CASES = {
    "random": case_random,
    "empty_flags": case_empty_flags,
    "closed_drop": case_closed_drop,
    "restart": case_restart,
    "full_scale": case_full_scale,
    "saturation": case_saturation,
    "sri": case_sri,
    "burst": case_burst,
}


# Expected results from the model

def model_result(item):
    if item["empty"]:
        return None
    order, snrs, caps, gains = model.select(item["norms"], item["v"], item["exponent"],
                                            item["count"], item["noise"])
    return {"order": order, "snrs": snrs, "capacities": caps, "energies": gains}


def run_model(entries):
    store = model.UserStore()
    reports = []
    drops = 0
    touched = set()
    for item in entries:
        header = {"user": item["user"], "first": item["first"], "last": item["last"],
                  "noise": item["noise"]}
        report, dropped = store.entry(header, model_result(item))
        if report is not None:
            reports.append(report)
        if dropped:
            drops += 1
        if item["first"]:
            touched.add(item["user"])
    return store, reports, drops, touched


def entry_line(item):
    header = (int(item["empty"]) << 35) | (item["user"] << 28) | (int(item["first"]) << 27) \
        | (int(item["last"]) << 26) | (item["count"] << 20) | (item["noise"] << 4) | item["exponent"]
    norms = 0
    for c, (a_n, _) in enumerate(item["norms"]):
        norms |= a_n << (17 * c)
    norms |= item["norms"][0][1] << 68
    norms |= item["norms"][2][1] << 73
    return (norms << 36) | header


def result_line(item):
    """Contributions c_1 to c_4 and the energies as the result buffer holds
    them: ports 0 and 1, then ports 2 and 3, each g_1 in 7 bits and g_2 and
    g_3 in 8."""
    result = model_result(item)
    if result is None:
        return 0
    line = 0
    for r, c in enumerate(model.contributions(result["capacities"])):
        line |= c << (10 * r)
    g = result["energies"]
    for word in (0, 1):
        low, high = 2 * word, 2 * word + 1
        packed = g[0][low] | (g[0][high] << 7) | (g[1][low] << 14) | (g[1][high] << 22) \
            | (g[2][low] << 30) | (g[2][high] << 38)
        line |= packed << (40 + 46 * word)
    return line


def v_words(item):
    words = []
    for pair in (0, 1):
        for c in range(4):
            word = 0
            for half in (0, 1):
                v_i, v_q = item["v"][2 * pair + half][c]
                word |= ((v_i & 0xFFFF) | ((v_q & 0xFFFF) << 16)) << (32 * half)
            words.append(word)
    return words


def write_case(path, name, segments, corrupt=None):
    """segments: list of entry lists, each run after a reset."""
    os.makedirs(path, exist_ok=True)
    entry_lines, v_lines, report_lines, result_lines = [], [], [], []
    meta = []
    for entries in segments:
        store, reports, drops, touched = run_model(entries)
        meta += [len(entries), len(reports), drops]
        for item in entries:
            entry_lines.append("%029x" % entry_line(item))
            result_lines.append("%034x" % result_line(item))
            v_lines += ["%016x" % w for w in v_words(item)]
        report_lines += ["%016x" % r for r in reports]

    # the store image is the one left by the last segment
    store_image = ["x" * 16] * 256
    touched_all = [0] * 128
    for user in touched:
        word0, word1 = model.pack_user_words(store.state[user])
        store_image[2 * user] = "%016x" % word0
        store_image[2 * user + 1] = "%016x" % word1
        touched_all[user] = 1

    if corrupt == "report":
        pick = len(report_lines) // 2
        report_lines[pick] = "%016x" % (int(report_lines[pick], 16) ^ (1 << 12))
    elif corrupt == "store":
        user = touched_all.index(1)
        store_image[2 * user] = "%016x" % (int(store_image[2 * user], 16) ^ 1)
    elif corrupt == "drops":
        meta[-1] += 1
    elif corrupt in ("capacity", "energy"):
        pick = [i for i, item in enumerate(segments[0]) if not item["empty"]][0]
        bit = 0 if corrupt == "capacity" else 40
        result_lines[pick] = "%034x" % (int(result_lines[pick], 16) ^ (1 << bit))

    def put(filename, lines):
        with open(os.path.join(path, filename), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    put("entries.hex", entry_lines)
    put("vwords.hex", v_lines)
    put("reports.hex", report_lines or ["0"])
    put("store.hex", store_image)
    put("touched.hex", ["%x" % t for t in touched_all])
    put("meta.hex", ["%x" % m for m in meta])
    put("results.hex", result_lines)
    return meta


def describe(name, segments):
    """Print the facts that a case exists for, checked against the model."""
    entries = segments[-1]
    store, reports, drops, touched = run_model(entries)
    decoded = [model.unpack_report(r) for r in reports]
    if name == "sri":
        report = decoded[-1]
        assert report["rank"] == 1 and report["sri"] == 0b0001, report
        print("  sri: rank %d, SRI %s, S_1 %d" % (report["rank"], format(report["sri"], "04b"),
                                                  report["capacity"]))
    if name == "full_scale":
        sums = store.state[11]["sums"]
        groups = store.state[11]["groups"]
        assert max(sums) < model.SUM_SATURATE and groups == 68, (sums, groups)
        print("  full_scale: S_1..S_4 = %s after %d groups, worst case %d of %d" %
              (sums, groups, max(sums), model.SUM_SATURATE))
    if name == "saturation":
        state = store.state[12]
        report = decoded[-1]
        assert state["groups"] == 127 and state["sums"][2:] == [65535, 65535], state
        assert report["rank"] == 3 and report["sri"] == 0b0111, report
        print("  saturation: G %d, S_1..S_4 = %s, fields %s, rank %d, SRI %s" %
              (state["groups"], state["sums"], state["fields"], report["rank"], format(report["sri"], "04b")))
    if name == "empty_flags":
        assert decoded[1]["rank"] == 1 and decoded[1]["sri"] == 1 and decoded[1]["groups"] == 0
        assert drops == 1
    if name == "closed_drop":
        assert drops == 4 and len(reports) == 2, (drops, reports)
    return len(entries), len(reports), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="directory for the case folders")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("report", "store", "drops", "capacity", "energy"),
                        help="write one deliberately wrong expectation")
    parser.add_argument("--only", help="write this case alone")
    args = parser.parse_args()

    names = [args.only] if args.only else list(CASES) + ["reset"]
    for name in names:
        rng = random.Random("%s-%d" % (name, args.seed))
        if name == "reset":
            segments = [case_random(rng, size=80, users=10), case_random(rng, size=60, users=10)]
        else:
            segments = [CASES[name](rng)]
        counts = describe(name, segments)
        write_case(os.path.join(args.out, name), name, segments, args.corrupt)
        print("  %s: %d entries, %d reports, %d closed-user drops" % ((name,) + counts))


if __name__ == "__main__":
    main()
