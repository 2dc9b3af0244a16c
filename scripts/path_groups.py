#!/usr/bin/env python3
"""Core clock endpoints of a layout by group and unit: count, failing, worst and total slack."""

import argparse
import csv
import re
import sys

LANE = r"(g_lane1\.)?u_lane[01]\."

# first match wins, on (startpoint, endpoint)
GROUPS = [
    ("clock-gate enables", None, r"(clockgate[^/]*|u_cg_\w+\.u_cell)/GATE$"),
    ("macro pins", r"u_sram/", None),
    ("macro pins", None, r"u_sram/"),
    ("sequencer issue to the lanes and Newton", r"^u_sequencer\.u_issue\.", r"^(" + LANE + r"|u_newton\.)"),
    ("lane multiply", None, LANE + r"(u_multiplier\.|m1_|operand_)"),
    ("lane register file", None, LANE + r"u_regfile\."),
    ("lane accumulate and write-back", None, LANE),
    ("Newton multiplies", None, r"^u_newton\.(u_mul\.|mul_|product|sum|response|final)"),
    ("Newton table and front end", None, r"^u_newton\.(u_front\.|u_rom|table|seed)"),
    ("Newton slots and grants", None, r"^u_newton\."),
    ("sequencer fetch", None, r"^(u_sequencer\.u_fetch\.|u_sequencer\.rom_|u_ucode\.)"),
    ("sequencer issue and scoreboard", None, r"^u_sequencer\.u_issue\."),
    ("sequencer control", None, r"^u_sequencer\."),
    ("FIFO read and decoder", None, r"^(u_decoder\.|u_fifo\.)"),
    ("formatter and output buffers", None, r"^(u_formatter\.|u_obuf_|vtx_)"),
    ("input vertex buffers and banks", None, r"^(u_ivb|u_bank|u_light|u_matrix)"),
]


def group_of(start, end):
    for name, start_pattern, end_pattern in GROUPS:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def register(pin):
    name = pin.split("/")[0] if "u_sram/" not in pin else pin
    name = re.sub(r"\$[^/]*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="CSV of slack, startpoint, endpoint from flow/report_timing.tcl")
    parser.add_argument("--title", default="Core clock endpoints by group")
    arguments = parser.parse_args()

    with open(arguments.endpoints) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        sys.exit("path_groups: no endpoint in %s" % arguments.endpoints)

    groups = {}
    for row in rows:
        try:
            slack = float(row["slack"])
        except (KeyError, TypeError, ValueError):
            sys.exit("path_groups: unparsed line %s" % row)
        name = group_of(row["startpoint"], row["endpoint"])
        entry = groups.setdefault(name, {"count": 0, "failing": 0, "total": 0.0, "worst": None, "pairs": {}})
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["total"] += slack
            pair = (register(row["startpoint"]), register(row["endpoint"]))
            entry["pairs"][pair] = min(slack, entry["pairs"].get(pair, 0.0))
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, row["startpoint"], row["endpoint"])

    order = [name for name, _, _ in GROUPS] + ["other"]
    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("Group", "Endpoints", "Failing", "WNS (ns)", "TNS (ns)", "Worst path"):
        print("   %s %s" % ("* -" if cell == "Group" else "  -", cell))
    seen = set()
    for name in order:
        if name in seen or name not in groups:
            continue
        seen.add(name)
        entry = groups[name]
        slack, start, end = entry["worst"]
        print("   * - %s" % name)
        print("     - %d" % entry["count"])
        print("     - %d" % entry["failing"])
        print("     - %.3f" % slack)
        print("     - %.2f" % entry["total"])
        print("     - ``%s`` to ``%s``" % (register(start), register(end)))
    print()
    failing = [(slack, name, pair) for name, entry in groups.items() for pair, slack in entry["pairs"].items()]
    if failing:
        print("Failing register pairs")
        print("-" * 22)
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Group")
        print("     - From")
        print("     - To")
        print("     - Worst slack (ns)")
        for slack, name, (start, end) in sorted(failing):
            print("   * - %s" % name)
            print("     - ``%s``" % start)
            print("     - ``%s``" % end)
            print("     - %.3f" % slack)


if __name__ == "__main__":
    main()
