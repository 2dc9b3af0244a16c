#!/usr/bin/env python3
"""SAIF of the design over one power run's window, and the SRAM enables in it."""

import argparse
import json
import re
import sys

SCOPE = ("power_bench", "bench", "dut")
ENABLE_PINS = ("A_MEN", "A_BIST_EN", "A_BIST_MEN")
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def read_log(path):
    window = None
    bench = None
    model = {}
    for line in open(path):
        words = line.split()
        if line.startswith("POWER WINDOW"):
            window = tuple(int(word) for word in words[2:5])
        elif line.startswith("POWER MODEL_ENABLES"):
            model[words[2]] = int(words[3])
        elif line.startswith("POWER BENCH"):
            bench = words[2]
        elif line.startswith("POWER FAIL") or line.startswith("BENCH FAIL"):
            sys.exit(f"{path}: {line.strip()}")
    if window is None or bench is None:
        sys.exit(f"{path}: the run closed no power window")
    if bench != "CLEAN":
        sys.exit(f"{path}: the bench had failed by the end of the window")
    return window, model


def macro_instances(netlist):
    pattern = re.compile(r"^\s*RM_IHPSG13\w+\s+\\?(\S+)")
    found = []
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            found.append(match.group(1))
    return found


def rewrite(raw, out, start, end):
    """Keeps the design's subtree, with times counted from the window start.

    The simulator counts the time before the dump opened as T0 and a net that
    is high at that moment as one toggle. T0 is moved back by the window
    start, and a net that stays high through the window loses that toggle.
    """
    duration = end - start
    depth = len(SCOPE)
    stack = []
    in_nets = False
    keep_nets = False
    kept = 0
    pins = {}
    with open(raw) as source, open(out, "w") as sink:
        for line in source:
            stripped = line.strip()
            on_path = tuple(stack[:depth]) == SCOPE[:len(stack)]
            if in_nets:
                if stripped == ")":
                    in_nets = False
                    if keep_nets:
                        sink.write(line)
                    continue
                if not keep_nets:
                    continue
                match = NET_LINE.match(line)
                if match is None:
                    sys.exit(f"{raw}: unexpected line {stripped}")
                indent, name = match.group(1), match.group(2)
                t0, t1, tz, tx, tb, tc = (int(value) for value in match.groups()[2:])
                t0 -= start
                if t0 < 0:
                    sys.exit(f"{raw}: {name} is low for less time than the window start")
                if t1 == duration and tc == 1:
                    tc = 0
                kept += 1
                if len(stack) == depth + 1 and name in ENABLE_PINS + ("A_CLK",):
                    pins.setdefault(stack[-1], {})[name] = (t1, tc)
                sink.write(f"{indent}({name} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
            elif stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1])
                if tuple(stack[:depth]) == SCOPE[:len(stack)]:
                    sink.write(line)
            elif stripped == "(NET":
                in_nets = True
                keep_nets = len(stack) >= depth and on_path
                if keep_nets:
                    sink.write(line)
            elif stripped == ")" and stack:
                if on_path:
                    sink.write(line)
                stack.pop()
            elif stripped.startswith("(DURATION"):
                sink.write(f"(DURATION {duration})\n")
            else:
                sink.write(line)
    if stack or in_nets:
        sys.exit(f"{raw}: the file ends inside an instance")
    return kept, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--raw", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    (start, end, cycles), model = read_log(args.log)
    kept, pins = rewrite(args.raw, args.saif, start, end)

    # enables per macro, from the window's activity
    period_ps = args.period_ns * 1000.0
    macros = {}
    for name in macro_instances(args.netlist):
        if name not in pins:
            sys.exit(f"{args.saif}: no activity for macro {name}")
        seen = pins[name]
        missing = [pin for pin in ENABLE_PINS + ("A_CLK",) if pin not in seen]
        if missing:
            sys.exit(f"{args.saif}: {name} lacks {' '.join(missing)}")
        macros[name] = {
            "enable_cycles": round(seen["A_MEN"][0] / period_ps),
            "enable_rises": (seen["A_MEN"][1] + 1) // 2,
            "bist_high_ps": seen["A_BIST_EN"][0] + seen["A_BIST_MEN"][0],
            "clock_rises": (seen["A_CLK"][1] + 1) // 2,
        }

    summary = {
        "window_ps": [start, end],
        "cycles": cycles,
        "nets": kept,
        "macros": macros,
        "model_enables": model,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"{args.saif}: {cycles} core cycles, {kept} nets")


if __name__ == "__main__":
    main()
