#!/usr/bin/env python3
"""Known-risk and clock figures from the layout sessions and the Newton unit bench."""

import argparse
import re
import sys

CORNERS = ("slow", "fast")
SLACKS = [(name, check) for name in ("accumulate", "root_gate_enable") for check in ("setup", "hold")]
CLOCKS = [(clock, group) for clock in ("core_clk", "fabric_clk") for group in ("port_registers", "all_sinks")]
LANES = ("lane0", "lane1")
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
OPERATIONS = ("RCP", "RSQ", "LOG2", "EXP2")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with slow.log, fast.log, channels.log and newton.log")
    args = parser.parse_args()
    missing = []
    lines = []

    for corner in CORNERS:
        text = read(f"{args.folder}/{corner}.log")
        for name, check in SLACKS:
            match = re.search(rf"^RISK {name} {check}_slack_ns (-?[\d.]+) (\S+) (\S+)$", text, re.M)
            if match is None:
                missing.append(f"{corner} {name} {check}")
                continue
            lines.append(f"{corner:5} {name} {check} slack {match.group(1)} ns, {match.group(2)} to {match.group(3)}")
        for clock, group in CLOCKS:
            match = re.search(rf"^RISK {clock} {group} latency_ns (\S+) (\S+) (\S+) skew_ns (\S+) "
                              rf"from_mean_ns (\S+) sinks (\d+)$", text, re.M)
            if match is None:
                missing.append(f"{corner} {clock} {group}")
                continue
            low, mean, high, skew, offset, sinks = match.groups()
            lines.append(f"{corner:5} {clock} {group}: insertion {low} to {high} ns (mean {mean}), "
                         f"skew {skew} ns, {offset} ns from the mean, {sinks} sinks")

    text = read(f"{args.folder}/channels.log")
    for lane in LANES:
        for layer in LAYERS:
            match = re.search(rf"^RISK {lane} channel {layer} usage_pct (\S+) worst_pct (\S+) full (\d+) over (\d+) "
                              rf"gcells (\d+)$", text, re.M)
            if match is None:
                missing.append(f"channel {lane} {layer}")
                continue
            usage, worst, full, over, cells = match.groups()
            lines.append(f"channel {lane} {layer}: {usage}% used, worst gcell {worst}%, "
                         f"{full} of {cells} gcells full, {over} over")

    # The bench prints each operation's latency range, counted from the cycle
    # in which the request is registered.
    text = read(f"{args.folder}/newton.log")
    if not re.search(r"^tb_newton: \d+ passed, 0 failed$", text, re.M):
        missing.append("a passing Newton unit bench")
    worst = None
    for code, operation in enumerate(OPERATIONS):
        match = re.search(rf"^op {code}: (\d+) results, latency (\d+) to (\d+) cycles$", text, re.M)
        if match is None:
            missing.append(f"Newton latency of {operation}")
            continue
        lines.append(f"newton {operation}: {match.group(2)} to {match.group(3)} cycles over {match.group(1)} results")
        worst = max(worst or 0, int(match.group(3)))
    if worst is not None:
        lines.append(f"newton worst latency {worst} cycles")

    print("\n".join(lines))
    if missing:
        print("not found: " + ", ".join(missing))
        sys.exit(1)
    print("PASS: every figure found")


if __name__ == "__main__":
    main()
