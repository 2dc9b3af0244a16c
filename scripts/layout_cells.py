#!/usr/bin/env python3
"""Cells of a routed moraine_tnl DEF by kind, for the release tables."""
import argparse
import collections
import re
import sys

# first match wins: kind, cell pattern, instance-name pattern
KINDS = [
    ("SRAMs", r"RM_IHPSG13_", None),
    ("decap", r"sg13g2_decap_", None),
    ("fill", r"sg13g2_fill_", None),
    ("spare tie cells", r"sg13g2_tielo", r"spare_\d+_tie\d+$"),
    ("spare cells", None, r"spare_\d+_\d+$"),
    ("antenna diodes", r"sg13g2_antennanp", None),
    ("clock tree buffers", None, r"clk(buf|load)_"),
    ("repair and port buffers", None, r"(rebuffer|fanout|hold|load_slew|split|input|output)\d"),
    ("clock gates", r"sg13g2_(s?lgcp)_", None),
    ("flops", r"sg13g2_s?df", None),
    ("tie cells", r"sg13g2_tie(hi|lo)", None),
    ("logic", r"sg13g2_", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+")
    args = parser.parse_args()
    tables = []
    for path in args.def_files:
        text = open(path).read()
        match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not match:
            sys.exit(f"layout_cells: no COMPONENTS section in {path}")
        entries = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
        if len(entries) != int(match.group(1)):
            sys.exit(f"layout_cells: {len(entries)} of {match.group(1)} components read in {path}")
        counts = collections.Counter()
        for name, cell in entries:
            for kind, cell_pattern, name_pattern in KINDS:
                if cell_pattern and not re.match(cell_pattern, cell):
                    continue
                if name_pattern and not re.match(name_pattern, name):
                    continue
                counts[kind] += 1
                break
            else:
                sys.exit(f"layout_cells: {name} ({cell}) in {path} is of no kind")
        counts["all"] = len(entries)
        tables.append(counts)
    print("kind," + ",".join(args.def_files))
    for kind in [kind for kind, _, _ in KINDS] + ["all"]:
        print(kind + "," + ",".join(str(counts[kind]) for counts in tables))


if __name__ == "__main__":
    main()
