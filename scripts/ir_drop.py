#!/usr/bin/env python3
"""Scaled activity for the IR drop run, and its verdict on the log and node voltages."""

import argparse
import csv
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
PIN_FRACTIONS = (0.1, 0.3, 0.5, 0.7, 0.9)
# a pin pair straddles each point
PIN_TOLERANCE_UM = 10.0
MIN_ANNOTATED = 0.99


def check_sources(text, config):
    """Five pins per rail at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width."""
    die = re.search(r"IR die (\S+) (\S+) (\S+) (\S+)", text)
    if die is None:
        sys.exit("no die area in the log")
    x0, _, x1, _ = (float(value) for value in die.groups())
    width = x1 - x0
    found = {rail: [] for rail in RAILS}
    for rail, x, y, _ in re.findall(r"IR source (\S+) (\S+) (\S+) (\S+)", text):
        found[rail].append((float(x), float(y)))
    listed = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    for rail in RAILS:
        points = sorted(found[rail])
        if len(points) != len(PIN_FRACTIONS):
            sys.exit(f"{rail}: {len(points)} TopMetal1 pins, expected {len(PIN_FRACTIONS)}")
        for (x, _), fraction in zip(points, PIN_FRACTIONS):
            if abs(x - x0 - fraction * width) > PIN_TOLERANCE_UM:
                sys.exit(f"{rail}: pin at x = {x} um is not at {fraction} of the {width} um width")
        config_points = sorted((x, y) for _, x, y in listed.get(rail, []))
        same = len(config_points) == len(points) and all(
            abs(a - c) < 0.01 and abs(b - d) < 0.01 for (a, b), (c, d) in zip(points, config_points))
        print(f"{rail} sources: " + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in points)
              + ("" if same else f"; {config} lists other sources, so it describes another layout"))


def scale_activity(source, target, scale):
    """Multiplies every toggle count and keeps each high and low time.

    Dynamic power, macros' included, grows by the factor and leakage stays,
    which at this design's 0.03% leakage share gives the factor within 0.01%.
    """
    toggles = re.compile(r"\(TC (\d+)\)")
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            out.write(toggles.sub(lambda match: f"(TC {round(int(match.group(1)) * scale)})", line))


def library_voltage(path):
    for line in open(path):
        match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
        if match:
            return float(match.group(1))
    sys.exit(f"{path}: no nom_voltage")


def worst_from_voltages(path, rail, supply):
    worst = 0.0
    nodes = 0
    with open(path) as source:
        for row in csv.reader(source):
            try:
                volts = float(row[-1])
            except (ValueError, IndexError):
                continue
            nodes += 1
            drop = supply - volts if rail == "VDD" else volts
            worst = max(worst, drop)
    if nodes == 0:
        sys.exit(f"{path}: no node voltages")
    return worst, nodes


def judge(log, folder, config, supply, limit_pct, scale):
    text = open(log).read()
    simulated = json.load(open(f"{folder}/simulated.json"))["Total"]["total"]
    scaled = json.load(open(f"{folder}/scaled.json"))["Total"]["total"]
    if not scale - 0.002 <= scaled / simulated <= scale + 1e-4:
        sys.exit(f"{folder}: scaled power {scaled} W is {scaled / simulated:.4f} times {simulated} W, not {scale}")
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if missing is None:
        sys.exit(f"{log}: no activity annotation report")
    annotated = re.search(r"^\s*saif\s+(\d+)", text, re.M)
    annotated = int(annotated.group(1)) if annotated else 0
    pins = annotated + int(missing.group(1))
    if annotated < MIN_ANNOTATED * pins:
        sys.exit(f"{log}: activity on {annotated} of {pins} pins, under {MIN_ANNOTATED:.0%}")

    reports = re.findall(r"Net\s+:\s+(\S+).*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V", text, re.S)
    reported = {net: (float(power_w), float(drop)) for net, power_w, drop in reports}
    check_sources(text, config)
    limit_v = supply * limit_pct / 100.0
    print(f"activity: {annotated} of {pins} pins annotated")
    print(f"power: {simulated * 1e3:.3f} mW simulated, {scaled * 1e3:.3f} mW with toggles scaled by {scale} "
          f"({scaled / simulated:.4f} times)")
    print(f"limit: {limit_pct}% of {supply} V = {limit_v * 1e3:.1f} mV per rail")
    failed = False
    for rail in RAILS:
        if rail not in reported:
            sys.exit(f"{log}: no IR report for {rail}")
        grid_power, drop = reported[rail]
        worst, nodes = worst_from_voltages(f"{folder}/{rail}.voltage.csv", rail, supply)
        if abs(grid_power - scaled) > 0.01 * scaled:
            sys.exit(f"{log}: {rail} solved at {grid_power} W, not the scaled {scaled} W")
        if abs(worst - drop) > 1e-4:
            sys.exit(f"{log}: {rail} drop {drop} V in the report, {worst} V in the node voltages")
        verdict = "pass" if worst <= limit_v else "FAIL"
        failed |= worst > limit_v
        print(f"{rail}: worst drop {worst * 1e3:.2f} mV ({100.0 * worst / supply:.3f}%) over {nodes} nodes, {verdict}")
    print("FAIL: IR drop over the limit" if failed else "PASS: IR drop within the limit")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("scale", "judge"))
    parser.add_argument("--saif", help="workload SAIF to scale")
    parser.add_argument("--scaled", help="scaled SAIF to write")
    parser.add_argument("--config", default="signoff/moraine_tnl.common.toml")
    parser.add_argument("--folder")
    parser.add_argument("--supply", type=float)
    parser.add_argument("--library", help="standard-cell Liberty of the corner")
    parser.add_argument("--log")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    if args.action == "scale":
        scale_activity(args.saif, args.scaled, args.scale)
        return 0
    nominal = library_voltage(args.library)
    if abs(nominal - args.supply) > 1e-6:
        sys.exit(f"{args.library}: nominal {nominal} V, run at {args.supply} V")
    return judge(args.log, args.folder, args.config, args.supply, args.limit_pct, args.scale)


if __name__ == "__main__":
    sys.exit(main())
