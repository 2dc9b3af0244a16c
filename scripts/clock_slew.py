#!/usr/bin/env python3
"""Clock-pin slew at every corner against any transition limit that reaches the clock tree."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys


def top_files(folder):
    """Constraint files that no other one sources."""
    files = sorted(glob.glob(os.path.join(folder, "*.sdc")))
    sourced = set()
    for path in files:
        for line in open(path):
            match = re.match(r"\s*source\s+(\S+)", line)
            if match:
                sourced.add(os.path.basename(match.group(1)))
    return [path for path in files if os.path.basename(path) not in sourced]


def run(tool, script, sdc, corner, libraries, netlist, spef, out):
    name = f"{out}/{os.path.splitext(os.path.basename(sdc))[0]}.{corner}"
    environment = dict(os.environ, SLEW_LIBS=libraries, SLEW_NETLIST=netlist, SLEW_SPEF=spef,
                       SLEW_SDC=sdc, SLEW_OUT=name)
    with open(f"{name}.log", "w") as log:
        result = subprocess.run([tool, "-no_init", "-exit", script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    text = open(f"{name}.log").read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M) or \
            not re.search(r"^SLEW (NONE|CLOCK .* limit)", text, re.M):
        sys.exit(f"{name}.log: the timing session failed")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True)
    parser.add_argument("--typical", default="typ")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default="scripts/clock_slew.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    corners = dict(args.corner)
    if args.typical not in corners:
        sys.exit(f"no {args.typical} corner given")
    files = top_files(args.constraints)
    if not files:
        sys.exit(f"{args.constraints}: no constraint files")

    def session(sdc, corner):
        return run(args.sta, args.script, sdc, corner, corners[corner], args.netlist, args.spef, args.out)

    # Every file is read at the typical corner first, and the other corners
    # are run only for files whose limits reach the tree.
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        first = dict(zip(files, pool.map(lambda sdc: session(sdc, args.typical), files)))
        binding = [sdc for sdc in files if "SLEW NONE" not in first[sdc]]
        later = [(sdc, corner) for sdc in binding for corner in corners if corner != args.typical]
        results = {(sdc, args.typical): first[sdc] for sdc in files}
        results.update(zip(later, pool.map(lambda item: session(*item), later)))

    failed = False
    for sdc in files:
        limits = re.findall(r"^SLEW SDC (.*)$", first[sdc], re.M)
        if sdc not in binding:
            print(f"{sdc}: no transition limit reaches the clock tree"
                  + (f" ({len(limits)} other limits)" if limits else ""))
            continue
        print(f"{sdc}: " + "; ".join(limits))
        for corner in corners:
            for clock, pins, limit, worst, where, over in re.findall(
                    r"^SLEW CLOCK (\S+) pins (\d+) limit (\S+) worst (\S+) at (\S+) over (\d+)",
                    results[(sdc, corner)], re.M):
                verdict = "pass" if int(over) == 0 else "FAIL"
                failed |= int(over) > 0
                print(f"  {corner:5} {clock:11} {int(pins):6} pins, worst {float(worst) * 1e3:6.1f} ps at {where}, "
                      f"limit {float(limit) * 1e3:.1f} ps, {over} over, {verdict}")
    if not binding:
        print("PASS: no constraint file limits clock-path transition")
        return 0
    print("FAIL: clock-pin slew over its limit" if failed else "PASS: every clock-tree pin within its limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
