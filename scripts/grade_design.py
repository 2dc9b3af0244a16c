#!/usr/bin/env python3
"""design.json of a speed grade: the same design with the core clock at another period."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("period_ns", type=float, help="core clock period of the grade")
    parser.add_argument("--out", required=True, help="design file of the grade")
    arguments = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("design.json has no single core_clk entry")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
