#!/usr/bin/env python3
"""Decides whether a global route is fit for detailed routing, from its timing report and congestion report."""
import argparse
import re
import sys

# Global-route estimates on this kit can read up to 0.6 ns worse than
# extraction, so setup may miss by that much here.
WORST_SLACK = -0.6
# What global routing leaves over here lies at the corners and edges of the
# SRAMs, a track or three at a time, and detailed routing has cleared it in
# every run so far. Congestion that needs another floorplan showed as
# hundreds of gcells.
MOST_GCELLS = 50
MOST_OVER = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing")
    parser.add_argument("congestion")
    args = parser.parse_args()
    failures = 0

    slacks = {clock: float(wns) for clock, wns in re.findall(r"^(\w+) wns (\S+)", open(args.timing).read(), re.M)}
    worst = min(slacks.values())
    ok = len(slacks) == 2 and worst >= WORST_SLACK
    print(f"{'PASS' if ok else 'FAIL'}  timing: worst slack {worst:.3f} ns ({', '.join(f'{c} {s:.3f}' for c, s in slacks.items())}), "
          f"at least {WORST_SLACK} ns")
    failures += not ok

    overs = [int(value) for value in re.findall(r"congestion:(\d+)", open(args.congestion).read())]
    ok = len(overs) <= MOST_GCELLS and max(overs, default=0) <= MOST_OVER
    print(f"{'PASS' if ok else 'FAIL'}  overflow: {len(overs)} gcells over capacity, by {max(overs, default=0)} tracks at most "
          f"(at most {MOST_GCELLS} gcells by {MOST_OVER})")
    failures += not ok
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(2)
