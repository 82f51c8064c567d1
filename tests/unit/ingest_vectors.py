#!/usr/bin/env python3
"""Ingest unit-test vectors from the project model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import quoll_model as qm  # noqa: E402

CASES = ("random", "short", "long", "dropped", "burst", "reset", "enable")


class Script:
    """Stimulus commands and the beats of each reset segment."""

    def __init__(self):
        self.lines = []
        self.segments = [[]]
        self.segment_checked = [True]

    def beat(self, tdata, tuser, tlast, no_stall=False):
        self.lines.append(("B", tdata, tuser, tlast, no_stall))
        self.segments[-1].append((tdata, tuser, tlast))

    def command(self, *words):
        self.lines.append(words)

    def reset(self, drained):
        self.lines.append(("R" if drained else "Q",))
        self.segment_checked[-1] = drained
        self.segments.append([])
        self.segment_checked.append(True)


def element_list(rng, scale):
    return [(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(8)]


def group(script, rng, counts, user, noise, first, last, scale=None, order="random",
          start=True, idle=0.0, no_stall=False, fixed=None, stop_after=None, insert=None):
    """Send one group with the given RE count per port, and return its beats.

    stop_after sends only the first beats, to cut the group; insert is
    (beat index, command) and places a command before that beat."""
    cells = [p for p in range(4) for _ in range(counts[p])]
    if order == "random":
        rng.shuffle(cells)
    beats = []
    for index, port in enumerate(cells):
        is_last = index == len(cells) - 1
        if fixed is not None:
            elements = fixed(port, index)
        else:
            elements = element_list(rng, scale if scale is not None else rng.choice(
                (0, 1, 7, 100, 511, 512, 1023, 4000, 20000, 32767)))
        if is_last:
            tuser = qm.make_tuser(user, port, noise, first, last, start and index == 0)
        else:
            # header fields of other beats differ, because only the last one counts
            tuser = qm.make_tuser(user ^ 0x2A, port, noise ^ 0x5A5A, 1 - first, 1 - last,
                                  start and index == 0)
        beats.append((qm.beat_tdata(elements), tuser, int(is_last)))
    for index, (tdata, tuser, tlast) in enumerate(beats):
        if stop_after is not None and index == stop_after:
            break
        if insert is not None and insert[0] == index:
            script.command(*insert[1])
        script.beat(tdata, tuser, tlast, no_stall)
        if idle and rng.random() < idle:
            script.command("I", rng.randint(1, 3))
    return beats


def random_header(rng):
    return rng.randrange(128), rng.randrange(65536), rng.randrange(2), rng.randrange(2)


def case_random(script, rng):
    for _ in range(160):
        shape = rng.random()
        n = rng.randint(1, 6)
        if shape < 0.75:
            counts = [n] * 4
        elif shape < 0.85:
            counts = [n] * 4
            counts[rng.randrange(4)] += rng.choice((-1, 1))
        elif shape < 0.95:
            counts = [n] * 4
            counts[rng.randrange(4)] = 0
        else:
            counts = [rng.randint(0, 2) for _ in range(4)]
            if sum(counts) == 0:
                counts[0] = 1
        group(script, rng, counts, *random_header(rng), idle=0.1)
        if rng.random() < 0.05:
            script.command("P", rng.randint(10, 200), -1)


def case_short(script, rng):
    # one RE per port, back to back, from an empty buffer; the first beat
    # meets the cycle after reset, in which ce_tready is still low
    group(script, rng, [1] * 4, *random_header(rng))
    for _ in range(60):
        group(script, rng, [1] * 4, *random_header(rng), no_stall=True)
    script.command("D")
    # fill the ring with the loader stopped: it must stop at 63 reserved slots
    script.command("P", 1200, 63)
    for _ in range(90):
        group(script, rng, [1] * 4, *random_header(rng))
    script.command("D")


def case_long(script, rng):
    def full_scale(port, index):
        return [(-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767),
                (1, -1), (0, 0), (-1, 0), (16384, -16384)]

    group(script, rng, [63] * 4, *random_header(rng), fixed=full_scale, order="random")
    group(script, rng, [63] * 4, *random_header(rng), scale=32767)
    group(script, rng, [64] * 4, *random_header(rng), scale=32767)
    group(script, rng, [63, 63, 63, 64], *random_header(rng), scale=300)
    group(script, rng, [63] * 4, *random_header(rng), scale=3)
    group(script, rng, [2] * 4, *random_header(rng), scale=1023)


def case_dropped(script, rng):
    group(script, rng, [3, 3, 3, 2], *random_header(rng))
    group(script, rng, [2, 2, 2, 0], *random_header(rng))
    group(script, rng, [0, 1, 1, 1], *random_header(rng))
    group(script, rng, [4] * 4, *random_header(rng))
    # one-beat groups back to back, then kept groups right behind them
    for _ in range(12):
        group(script, rng, [1, 0, 0, 0], *random_header(rng))
    group(script, rng, [1] * 4, *random_header(rng))
    for length in (2, 3, 1, 2, 3):
        counts = [1 if p < length else 0 for p in range(4)]
        group(script, rng, counts, *random_header(rng))
        group(script, rng, [1] * 4, *random_header(rng))
    # rounding to the top code saturates
    def top_code(port, index):
        return [(1023, -1024), (511, -512), (1022, 1021), (0, -1), (-1023, 1), (2, 3), (-2, -3), (5, 6)]

    group(script, rng, [1] * 4, *random_header(rng), fixed=top_code)


def case_burst(script, rng):
    # short dropped groups mixed with kept ones, back to back
    shapes = ([1, 0, 0, 0], [1, 1, 0, 0], [0, 1, 1, 1], [1] * 4, [1] * 4, [2] * 4, [2, 1, 1, 1])
    for _ in range(300):
        group(script, rng, list(rng.choice(shapes)), *random_header(rng))


def case_reset(script, rng):
    group(script, rng, [2] * 4, *random_header(rng))
    # cut a group, then start a new one at the first beat after reset
    cut = group(script, rng, [3] * 4, *random_header(rng), stop_after=7)
    script.reset(drained=True)
    group(script, rng, [2] * 4, *random_header(rng))
    # cut a group, then send its remainder and a whole group without a group start
    group(script, rng, [1] * 4, *random_header(rng), stop_after=2)
    script.reset(drained=True)
    for tdata, tuser, tlast in cut[7:]:
        script.beat(tdata, tuser, tlast)
    group(script, rng, [2] * 4, *random_header(rng), start=False)
    group(script, rng, [1] * 4, *random_header(rng))
    group(script, rng, [2] * 4, *random_header(rng))
    # the discarded beats must not hold a slot: the ring still fills to 63
    script.command("D")
    script.command("P", 900, 63)
    for _ in range(70):
        group(script, rng, [1] * 4, *random_header(rng))
    script.reset(drained=True)
    # reset with groups in flight
    for _ in range(6):
        group(script, rng, [1, 0, 0, 0], *random_header(rng))
    group(script, rng, [1] * 4, *random_header(rng))
    script.reset(drained=False)
    group(script, rng, [1] * 4, *random_header(rng))
    group(script, rng, [3] * 4, *random_header(rng))
    # reset right after a group closes
    script.command("I", 1)
    script.reset(drained=False)
    group(script, rng, [1] * 4, *random_header(rng))


def case_enable(script, rng):
    group(script, rng, [2] * 4, *random_header(rng))
    script.command("E", 20)
    group(script, rng, [2] * 4, *random_header(rng))
    group(script, rng, [3] * 4, *random_header(rng), insert=(7, ("E", 9)))
    group(script, rng, [1] * 4, *random_header(rng), insert=(3, ("E", 1)))
    group(script, rng, [1] * 4, *random_header(rng))


def expected_slots(script):
    """Slot words and event counts of every reset segment."""
    slots = []
    counts = []
    for segment, checked in zip(script.segments, script.segment_checked):
        groups = qm.frame_groups(segment)
        dropped = 0
        for item in groups:
            words = []
            if item.dropped():
                dropped += 1
                for p in range(4):
                    words += qm.pack_slot_words(p, 0, [(0, 0)] * 8, 0, 1, item.header)
            else:
                for p in range(4):
                    exponent, mantissas = qm.ingest_normalize(item.port_sums(p))
                    words += qm.pack_slot_words(p, exponent, mantissas, item.counts[0], 0,
                                                item.header)
            slots.append((len(counts), words))
        counts.append((len(groups), dropped) if checked else (-1, -1))
    return slots, counts


def closing_beats(script):
    """Mark the beats that close a group, as the group-start rule frames them."""
    marks = []
    synced = False
    for line in script.lines:
        if line[0] in ("R", "Q"):
            synced = False
        if line[0] != "B":
            continue
        if qm.tuser_fields(line[2])["start"]:
            synced = True
        marks.append(int(synced and line[3]))
    return marks


def write_files(script, stimulus_path, expected_path, corrupt):
    marks = iter(closing_beats(script))
    with open(stimulus_path, "w") as stimulus:
        for line in script.lines:
            if line[0] == "B":
                _, tdata, tuser, tlast, no_stall = line
                stimulus.write("B %064x %07x %d %d %d\n" % (tdata, tuser, tlast, next(marks),
                                                           int(no_stall)))
            else:
                stimulus.write(" ".join(str(word) for word in line) + "\n")

    slots, counts = expected_slots(script)
    if corrupt:
        # only a segment that is drained before its reset has every slot read
        checked = [n for n, (epoch, _) in enumerate(slots) if counts[epoch][0] >= 0]
        index = checked[len(checked) // 2]
        epoch, words = slots[index]
        words = list(words)
        words[5] ^= 1 << 3
        slots[index] = (epoch, words)
    with open(expected_path, "w") as expected:
        for epoch, words in slots:
            expected.write("S %d %s\n" % (epoch, " ".join("%016x" % w for w in words)))
        for epoch, (groups, dropped) in enumerate(counts):
            expected.write("N %d %d %d\n" % (epoch, groups, dropped))
    return len(slots), sum(1 for _, w in slots if (w[0] >> 50) & 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    script = Script()
    globals()["case_" + args.case](script, rng)
    suffix = "_corrupt" if args.corrupt else ""
    stimulus = os.path.join(args.folder, "%s%s.stim" % (args.case, suffix))
    expected = os.path.join(args.folder, "%s%s.exp" % (args.case, suffix))
    total, dropped = write_files(script, stimulus, expected, args.corrupt)
    print("vectors %s: %d slots, %d dropped, %d segments" % (args.case, total, dropped,
                                                           len(script.segments)))


if __name__ == "__main__":
    main()
