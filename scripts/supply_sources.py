#!/usr/bin/env python3
"""Compares the sign-off supply sources with the supply pins of a placed DEF, or writes them."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

CONFIG = "signoff/moraine_tnl.common.toml"
HEADER = "# supply sources at the centres of the supply pins, written by scripts/supply_sources.py from the placed DEF"


def sources(def_file):
    pins = read_def(def_file)["pins"]
    lines = []
    for net in ("VDD", "VSS"):
        shapes = sorted(pins[net]["shapes"], key=lambda shape: shape[1]) if net in pins else []
        if not shapes:
            raise ValueError(f"{def_file} has no {net} pin")
        points = ", ".join(f'["{layer}", {round((x1 + x2) / 2, 3)}, {round((y1 + y2) / 2, 3)}]'
                           for layer, x1, y1, x2, y2 in shapes)
        lines.append(f"sources.{net} = [{points}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", action="store_true", help=f"rewrite the [power] sources in {CONFIG}")
    args = parser.parse_args()
    wanted = sources(args.def_file)
    text = open(CONFIG).read()
    present = re.findall(r"^sources\.\w+ = .*$", text, re.M)
    if args.write:
        body = re.sub(r"^(# supply sources.*\n)?\[power\]\n(sources\.\w+ = .*\n)*", "", text, flags=re.M).rstrip("\n")
        with open(CONFIG, "w") as stream:
            stream.write(body + "\n\n" + HEADER + "\n[power]\n" + "\n".join(wanted) + "\n")
        print(f"wrote {len(wanted)} source lists to {CONFIG}")
        return 0
    if present == wanted:
        count = sum(line.count("[\"") for line in wanted)
        print(f"PASS  supply sources: {CONFIG} holds the {count} pins of {args.def_file}")
        return 0
    print(f"FAIL  supply sources: {CONFIG} differs from the pins of {args.def_file}")
    for line in wanted:
        if line not in present:
            print(f"  wanted {line}")
    print(f"  run python3 scripts/supply_sources.py {args.def_file} --write")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(2)
