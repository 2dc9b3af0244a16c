#!/usr/bin/env python3
"""Decap and fill of the final layout, and the decap beside the core clock's trunk and root gates."""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from spare_inventory import PLATFORM, Clock, Design, fail, need_file, read_macros

CORNERS = {"typical": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NEAR = 10.0
LEAKAGE_UNITS = {"fW": 1e-3, "pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9, "W": 1e12}


def read_liberty(path):
    """Area, leakage in pW and physical kind of each cell."""
    need_file(path)
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1\s*(\w+)"?\s*;', text)
    if unit is None or unit.group(1) not in LEAKAGE_UNITS:
        fail(f"{path}: no leakage_power_unit")
    scale = LEAKAGE_UNITS[unit.group(1)]
    starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    cells = {}
    for start, end in zip(starts, starts[1:] + [None]):
        body = text[start.end():end.start() if end else len(text)]
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", body)
        area = re.search(r"\barea\s*:\s*([-0-9.eE+]+)\s*;", body)
        cells[start.group(1)] = {
            "leakage": float(leakage.group(1)) * scale if leakage else None,
            "area": float(area.group(1)) if area else None,
            "decap": re.search(r"\bis_decap_cell\s*:\s*true\s*;", body) is not None,
            "fill": re.search(r"\bis_filler_cell\s*:\s*true\s*;", body) is not None,
        }
    if not cells:
        fail(f"{path}: no cell")
    return cells


def read_capacitance(text, source, cells):
    """Capacitance in fF of each decap cell at each corner, from the table of decap_capacitance.py."""
    values = {}
    lines = text.splitlines()
    if not lines or lines[0].split()[:2] != ["cell", "corner"]:
        fail(f"{source}: not a table of decap_capacitance.py")
    for line in lines[1:]:
        words = line.split()
        try:
            if len(words) != 7:
                raise ValueError
            values[(words[0], words[1])] = float(words[5])
        except ValueError:
            fail(f"{source}: cannot read '{line}'")
    missing = [f"{cell} {corner}" for cell in cells for corner in CORNERS if (cell, corner) not in values]
    if missing:
        fail(f"{source}: no capacitance for {', '.join(missing)}")
    return values


def gap(a, b):
    """Manhattan distance between two boxes, zero where they touch or overlap."""
    return max(0.0, a[0] - b[2], b[0] - a[2]) + max(0.0, a[1] - b[3], b[1] - a[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--capacitance", help="saved output of decap_capacitance.py (default: run it)")
    parser.add_argument("--liberty-dir", default=str(PLATFORM / "lib"))
    args = parser.parse_args()

    design = Design(args.def_file)
    libraries = {corner: read_liberty(Path(args.liberty_dir) / f"sg13g2_stdcell_{name}.lib")
                 for corner, name in CORNERS.items()}
    typical = libraries["typical"]

    # decap and fill, by the Liberty's own marks
    counts = Counter(master for master, *_ in design.components.values())
    decaps = sorted((master for master in counts if typical.get(master, {}).get("decap")), reverse=True)
    fills = sorted(master for master in counts if typical.get(master, {}).get("fill"))
    if not decaps:
        fail(f"{args.def_file}: no decap cell in COMPONENTS")
    unknown = sorted(master for master in counts if re.search(r"decap|fill", master) and master not in decaps + fills)
    if unknown:
        fail(f"{', '.join(unknown)}: neither decap nor fill in the typical Liberty")
    macros = read_macros(set(counts))
    for corner, cells in libraries.items():
        for master in decaps + fills:
            if cells.get(master, {}).get("leakage") is None:
                fail(f"{CORNERS[corner]} Liberty: no cell_leakage_power for {master}")

    # Every decap must sit between VDD and VSS alone, so that one figure holds for the pair.
    if not design.special:
        fail(f"{args.def_file}: no SPECIALNETS section")
    for net, pin in (("VDD", "VDD"), ("VSS", "VSS")):
        if ("*", pin) not in design.special.get(net, []):
            fail(f"{args.def_file}: special net {net} does not connect ( * {pin} )")
    for master in decaps:
        uses = {pin: macros[master]["use"].get(pin) for pin in macros[master]["direction"]}
        if uses != {"VDD": "POWER", "VSS": "GROUND"}:
            fail(f"{master}: pins {uses}, not VDD and VSS alone")

    if args.capacitance:
        need_file(args.capacitance)
        table, source = open(args.capacitance).read(), args.capacitance
    else:
        script = Path(__file__).with_name("decap_capacitance.py")
        run = subprocess.run([sys.executable, str(script), "--cells", *decaps], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"{script.name} failed: {run.stderr.strip() or run.stdout.strip()}")
        table, source = run.stdout, script.name
    capacitance = read_capacitance(table, source, decaps)

    def area(master):
        width, height = macros[master]["size"]
        return width * height

    print(f"Decap and fill of {args.def_file}")
    print()
    print(f"{'Cell':<18} {'Count':>8} {'Area (um2)':>12}")
    for group, masters in (("decap", decaps), ("fill", fills)):
        for master in masters:
            print(f"{master:<18} {counts[master]:>8} {counts[master] * area(master):>12.1f}")
        print(f"{group + ' total':<18} {sum(counts[m] for m in masters):>8} "
              f"{sum(counts[m] * area(m) for m in masters):>12.1f}")

    print()
    print("Capacitance between VDD and VSS, per cell from the kit's transistor models (decap_capacitance.py)")
    print(f"{'Cell':<18} " + " ".join(f"{corner + ' fF':>10}" for corner in CORNERS)
          + "  " + " ".join(f"{'total ' + corner + ' nF':>16}" for corner in CORNERS))
    for master in decaps:
        print(f"{master:<18} " + " ".join(f"{capacitance[(master, corner)]:>10.2f}" for corner in CORNERS)
              + "  " + " ".join(f"{counts[master] * capacitance[(master, corner)] / 1e6:>16.3f}"
                                for corner in CORNERS))
    totals = [sum(counts[m] * capacitance[(m, corner)] for m in decaps) for corner in CORNERS]
    print(f"{'decap total':<18} " + " ".join(f"{'':>10}" for _ in CORNERS) + "  "
          + " ".join(f"{total / 1e6:>16.3f}" for total in totals))
    print("Every decap cell has the pins VDD and VSS alone, and the special nets connect them in every cell")
    print("(( * VDD ) on VDD, ( * VSS ) on VSS), so each figure is the capacitance of the VDD/VSS pair,")
    print("stated once for both rails.")

    print()
    print("Leakage from the Liberty files (cell_leakage_power)")
    print(f"{'Cell':<18} " + " ".join(f"{corner + ' uW':>12}" for corner in CORNERS))
    for master in decaps + fills:
        print(f"{master:<18} " + " ".join(f"{counts[master] * libraries[corner][master]['leakage'] / 1e6:>12.3f}"
                                          for corner in CORNERS))
    totals = [sum(counts[m] * libraries[corner][m]["leakage"] for m in decaps + fills) for corner in CORNERS]
    print(f"{'total':<18} " + " ".join(f"{total / 1e6:>12.3f}" for total in totals))
    print("Liberty corners: " + ", ".join(f"{corner} {name}" for corner, name in CORNERS.items()))

    # decap beside the trunk buffers and beside the root gates
    clock = Clock(design, "core_clk")
    trunk = clock.trunk_buffers()
    if not trunk or not clock.root_gates:
        fail(f"{args.def_file}: core_clk has {len(trunk)} trunk buffers and {len(clock.root_gates)} root gates")
    bucket = 20.0
    grid = {}
    for name, (master, *_) in design.components.items():
        if master in decaps:
            box = design.box(name, macros)
            grid.setdefault((int(box[0] // bucket), int(box[1] // bucket)), []).append((name, master, box))
    reach = NEAR + max(max(macros[master]["size"]) for master in decaps)

    def beside(cells):
        found = {}
        for cell in cells:
            box = design.box(cell, macros)
            for column in range(int((box[0] - reach) // bucket), int((box[2] + NEAR) // bucket) + 1):
                for row in range(int((box[1] - reach) // bucket), int((box[3] + NEAR) // bucket) + 1):
                    for name, master, decap in grid.get((column, row), []):
                        if gap(box, decap) <= NEAR:
                            found[name] = master
        return Counter(found.values())

    print()
    print(f"Decap within {NEAR:g} um of the core clock's cells (Manhattan, cell box to cell box)")
    print(f"{'Cells':<40} {'Decap':>6} {'Area (um2)':>11} " + " ".join(f"{corner + ' pF':>11}" for corner in CORNERS))
    for label, cells in ((f"trunk above the root gates, {len(trunk)} buffers", trunk),
                         (f"root gates, {len(clock.root_gates)}", clock.root_gates)):
        near = beside(cells)
        print(f"{label:<40} {sum(near.values()):>6} {sum(near[m] * area(m) for m in near):>11.1f} "
              + " ".join(f"{sum(near[m] * capacitance[(m, corner)] for m in near) / 1e3:>11.3f}" for corner in CORNERS))
    print("Root gates: " + ", ".join(sorted(clock.root_gates)))


if __name__ == "__main__":
    main()
