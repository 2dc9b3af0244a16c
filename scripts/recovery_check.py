#!/usr/bin/env python3
"""Recovery ranges in the top-level bench's logs against the windows of the reset model."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import recovery_windows  # noqa: E402

HEADER = re.compile(r"^tnl_tb: test (\S+), core period ([0-9.]+) ns,")
RANGE = re.compile(r"^tnl_tb: recovery after (.+) \((\d+)\): (\d+) to (\d+) fabric cycles$")
SUMMARY = re.compile(r"^tnl_tb: .*, (\d+) resets, worst recovery (\d+) fabric cycles$")
LABELS = {"core": "core resets", "fabric": "fabric resets", "both": "resets of both pins"}


def bench_windows(core_ps, trials, seed):
    found = recovery_windows.windows(trials, seed, core_ps)

    # The model covers one pin at a time. Both pins together are held to the
    # general limit, as the bench does at the nominal period.
    for bypass in (False, True):
        found["both", bypass] = (0, recovery_windows.LIMIT_CYCLES)
    return {LABELS[kind] + (" in test mode" if bypass else ""): window
            for (kind, bypass), window in found.items()}


def check_log(path, test, core_ps, windows):
    """Problems found in one log, and the ranges it printed."""
    if not os.path.isfile(path):
        return ["no log"], []
    lines = open(path, errors="replace").read().splitlines()
    problems = []
    ranges = []

    # run and period
    header = next((HEADER.match(line) for line in lines if HEADER.match(line)), None)
    if not header:
        problems.append("no bench header line")
    else:
        if header.group(1) != test:
            problems.append("log of test %s" % header.group(1))
        if round(float(header.group(2)) * 1000) != core_ps:
            problems.append("core period %s ns, windows are for %d ps" % (header.group(2), core_ps))

    # verdict
    if any(line.startswith("BENCH FAIL") for line in lines):
        problems.append(next(line for line in lines if line.startswith("BENCH FAIL")))
    elif "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")

    # printed ranges
    for line in lines:
        if "recovery after" not in line:
            continue
        found = RANGE.match(line)
        if not found or found.group(1) not in windows:
            problems.append("unparsed recovery line: %s" % line)
            continue
        label = found.group(1)
        count, least, most = (int(value) for value in found.group(2, 3, 4))
        low, high = windows[label]
        ranges.append((label, count, least, most))
        if least < low or most > high:
            problems.append("%s: %d to %d fabric cycles, outside %d to %d" % (label, least, most, low, high))

    # Every run releases both pins at power-up, then once for every reset it
    # applies, so the counts must add up to one more than the resets.
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if not ranges:
        problems.append("no recovery line")
    if len(summary) != 1:
        problems.append("no summary line with the resets and the worst recovery")
    elif ranges:
        resets, worst = int(summary[0].group(1)), int(summary[0].group(2))
        seen = sum(count for _, count, _, _ in ranges)
        if seen != resets + 1:
            problems.append("%d recoveries printed for %d resets and the power-up release" % (seen, resets))
        if worst != max(most for _, _, _, most in ranges):
            problems.append("worst recovery %d, not the largest range end" % worst)
    return problems, ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", help="folder with one log per bench run (test=NAME.log, or run.test=NAME.log)")
    parser.add_argument("--prefix", default="", help="start of each log's name, such as seed1.")
    parser.add_argument("--core-ps", type=int, default=6250, help="core_clk period of the logs in ps")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--trials", type=int, default=5000, help="random releases per case in the model")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    windows = bench_windows(arguments.core_ps, arguments.trials, arguments.seed)
    print("windows at core_clk %d ps, fabric cycles:" % arguments.core_ps)
    for label, (low, high) in windows.items():
        print("  %-36s %2d to %2d" % (label, low, high))

    runs = json.load(open(arguments.design))["bench"]["plusargs"]
    failed = 0
    checked = 0
    for run in runs:
        name = run.lstrip("+").replace(" +", ",")
        test = re.search(r"test=([^,]+)", name)
        path = os.path.join(arguments.logs, arguments.prefix + name + ".log")
        if not os.path.isfile(path):
            path = os.path.join(arguments.logs, "run." + name + ".log")
        problems, ranges = check_log(path, test.group(1) if test else "", arguments.core_ps, windows)
        for label, count, least, most in ranges:
            print("%-18s %-36s %4d  %2d to %2d" % (name, label, count, least, most))
        checked += len(ranges)
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
        failed += bool(problems)

    if failed or not runs:
        print("RECOVERY FAIL: %d of %d logs" % (failed, len(runs)))
        return 1
    print("RECOVERY PASS: %d logs, %d ranges within the windows at %d ps" % (len(runs), checked, arguments.core_ps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
