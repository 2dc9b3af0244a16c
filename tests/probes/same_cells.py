#!/usr/bin/env python3
"""Checks that two DEFs hold the same cells, masters, places and orientations, so that a change left the base layers alone."""
import argparse
import re
import sys


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL  {path}: no COMPONENTS section")
    entries = re.findall(r"^\s*- (\S+) (\S+)\s*(.*?);\s*$", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        sys.exit(f"FAIL  {path}: {len(entries)} of {match.group(1)} components read")
    return {name: (master, " ".join(rest.split())) for name, master, rest in entries}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = components(args.before)
    after = components(args.after)
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    detail = f"{len(before)} cells before, {len(after)} after, {len(changed)} added, removed, moved or swapped"
    if changed:
        print(f"FAIL  same cells: {detail}, such as {changed[0]}: {before.get(changed[0])} -> {after.get(changed[0])}")
        sys.exit(1)
    print(f"PASS  same cells: {detail}")


if __name__ == "__main__":
    main()
