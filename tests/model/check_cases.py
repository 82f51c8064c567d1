#!/usr/bin/env python3
"""Committed cases against the model"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import quoll_model as qm  # noqa: E402
import make_cases  # noqa: E402

COUNTER_NAMES = ("GROUPS_IN", "GROUPS_DROPPED", "MATRICES_DONE", "REPORTS_SENT", "CLOSED_USER_DROPS")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def decode_beat(value):
    return value & ((1 << 256) - 1), (value >> 256) & 0xFFFFFFF, (value >> 284) & 1


def check_case(directory):
    config = read_hex(os.path.join(directory, "config.hex"))
    beats = [decode_beat(v) for v in read_hex(os.path.join(directory, "beats.hex"))]
    reports = read_hex(os.path.join(directory, "reports.hex"))
    problems = []

    # split the beats and reports into segments
    threshold, sweep_cap = config[0], config[1]
    change = None if config[12] == 0xFFFFFFFF else (config[12], config[11])
    segments = [(config[2], config[3]), (config[4], config[5])]
    if sum(s[0] for s in segments) != len(beats):
        problems.append("beat count %d, config says %d" % (len(beats), segments[0][0] + segments[1][0]))
    if sum(s[1] for s in segments) != len(reports):
        problems.append("report count %d, config says %d" % (len(reports), segments[0][1] + segments[1][1]))

    beat_start = report_start = groups = 0
    counters = None
    for beat_count, report_count in segments:
        if beat_count == 0:
            continue
        result = qm.run_segment(beats[beat_start:beat_start + beat_count], threshold, sweep_cap, change)
        expected = reports[report_start:report_start + report_count]
        if result["reports"][:report_count] != expected:
            problems.append("reports differ from the model")
        counters = result["counters"]
        groups += counters["GROUPS_IN"]
        beat_start += beat_count
        report_start += report_count

    if counters is not None:
        model_counters = [counters[name] for name in COUNTER_NAMES]
        if model_counters != config[6:11]:
            problems.append("counters %s, model %s" % (config[6:11], model_counters))
    if config[13] != groups:
        problems.append("group count %d, model %d" % (config[13], groups))
    return problems, len(beats), len(reports)


def main():
    cases_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    failed = 0
    names = [name for name, _ in make_cases.CASES]
    if not names:
        print("FAIL: no cases in %s" % cases_dir)
        sys.exit(1)
    for name in names:
        problems, beats, reports = check_case(os.path.join(cases_dir, name))
        status = "ok" if not problems else "FAIL " + "; ".join(problems)
        print("%-12s %6d beats %5d reports  %s" % (name, beats, reports, status), flush=True)
        failed += bool(problems)
    if failed:
        print("FAIL: %d cases" % failed)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
