#!/usr/bin/env python3
"""Spare-cell inventory of the final layout: each spare with its island, place, unit region and tied pins."""

import argparse
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_lef
from check_spares import read_used

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
PLAN_HEADER = ["instance", "cell", "island", "role", "x_um", "y_um", "orient", "island_x_um", "island_y_um"]
TIE_PIN = "L_LO"
UNIT_RADIUS = 100.0
CLOCK_FANOUT = 8
CLOCKS = ("core_clk", "fabric_clk")

# A cell belongs to the unit that opens its name. Lane 1 sits inside its
# generate block, so g_lane1.u_lane1 is a unit of its own.
UNIT_NAME = re.compile(r"((?:g_\w+\.)?u_\w+)\.")
ROOT_GATE = re.compile(r"u_cg_[a-z0-9]+\.u_cell$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
SIDEWAYS = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([NSEW]|F[NSEW])\b", re.S)


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


def need_file(path):
    if not Path(path).exists() or Path(path).is_dir():
        fail(f"{path} is missing")


def read_macros(masters):
    """Standard cells from the platform's LEF, SRAMs from the kit's."""
    macros = {}
    need_file(PLATFORM / "lef" / "sg13g2_stdcell.lef")
    read_lef(PLATFORM / "lef" / "sg13g2_stdcell.lef", macros)
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13_"):
            need_file(SRAM_LEF / f"{master}.lef")
            read_lef(SRAM_LEF / f"{master}.lef", macros)
    missing = sorted(master for master in masters if master not in macros or macros[master]["size"] == (0.0, 0.0))
    if missing:
        fail(f"no LEF macro with a size for {', '.join(missing[:5])}")
    return macros


def unescape(name):
    return name.replace("\\", "")


class Design:
    """Components, nets and special nets of a DEF, coordinates in um."""

    SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")

    def __init__(self, path):
        need_file(path)
        self.path = path
        self.scale = None
        self.components = {}
        self.nets = {}
        self.routes = {}
        self.special = {}
        declared = {}
        read = Counter()
        section = None
        statement = []
        start = 0
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.scale = float(words[3])
                    elif words[0] in self.SECTIONS:
                        section = words[0]
                        if len(words) < 3 or not words[1].isdigit():
                            fail(f"{path} line {number}: cannot read the {section} header")
                        declared[section] = int(words[1])
                    continue
                if words == ["END", section]:
                    if statement:
                        fail(f"{path} line {start}: {section} statement without its ';'")
                    section = None
                    continue
                if not statement:
                    start = number
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self.parse(section, " ".join(statement), start)
                    read[section] += 1
                    statement = []
        if section is not None:
            fail(f"{path} ends inside {section}")
        if self.scale is None:
            fail(f"{path} has no UNITS DISTANCE MICRONS")
        for section in ("COMPONENTS", "NETS"):
            if section not in declared:
                fail(f"{path} has no {section} section")
        for section, count in declared.items():
            if read[section] != count:
                fail(f"{path}: {section} declares {count} statements, {read[section]} read")
        self.pin_net = {pin: net for net, pins in self.nets.items() for pin in pins}

    def parse(self, section, text, number):
        head = re.match(r"\s*-\s+(\S+)\s+(.*?)\s*;\s*$", text, re.S)
        if head is None:
            fail(f"{self.path} line {number}: cannot read {section} statement {text.strip()[:80]}")
        name = unescape(head.group(1))
        if section == "COMPONENTS":
            place = PLACEMENT.match(head.group(2))
            if place is None:
                fail(f"{self.path} line {number}: component {name} has no placement")
            master, x, y, orient = place.groups()
            self.components[name] = (master, int(x) / self.scale, int(y) / self.scale, orient)
            return
        connections, _, rest = head.group(2).partition("+")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
            fail(f"{self.path} line {number}: cannot read the connections of net {name}")
        pins = [(unescape(inst), pin) for inst, pin in pins]
        if section == "SPECIALNETS":
            self.special[name] = pins
        else:
            self.nets[name] = pins
            self.routes[name] = rest

    def box(self, name, macros):
        master, x, y, orient = self.components[name]
        width, height = macros[master]["size"]
        if orient in SIDEWAYS:
            width, height = height, width
        return (x, y, x + width, y + height)

    def wires(self, net):
        """Boxes of the net's routed segments and vias."""
        boxes = []
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", self.routes.get(net, ""))[1:]:
            path = re.sub(r"RECT\s*\([^)]*\)", " ", path)
            for piece in path.split("VIRTUAL"):
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / self.scale,
                                   last[1] if y == "*" else int(y) / self.scale))
                if len(points) == 1:
                    boxes.append(points[0] * 2)
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return boxes


def distance(box, point):
    """Manhattan distance from a point to a box."""
    return max(0.0, box[0] - point[0], point[0] - box[2]) + max(0.0, box[1] - point[1], point[1] - box[3])


def is_input(macros, master, pin):
    lef = macros[master]
    return lef.get("direction", {}).get(pin) == "INPUT" and lef.get("use", {}).get(pin) not in ("POWER", "GROUND")


class Clock:
    """A clock's nets from its port through buffers and gates.

    Each net gets its branch, "trunk" above every gate or else the name of the
    nearest gate above it. Nets behind a leaf gate (an inferred or FIFO entry
    gate, anything but a root gate on the trunk) are also marked gated.
    """

    def __init__(self, design, port):
        self.branch = {}
        self.gated = set()
        self.buffers = {}
        self.root_gates = []
        start = [net for net, pins in design.nets.items() if ("PIN", port) in pins]
        if len(start) != 1:
            fail(f"{design.path}: {len(start)} nets on the {port} port")
        pending = [(start[0], "trunk", False)]
        while pending:
            net, branch, gated = pending.pop()
            if net in self.branch:
                continue
            self.branch[net] = branch
            if gated:
                self.gated.add(net)
            for inst, pin in design.nets[net]:
                if inst == "PIN":
                    continue
                master = design.components[inst][0]
                if CLOCK_GATE.fullmatch(master) and pin == "CLK":
                    root = branch == "trunk" and ROOT_GATE.search(inst)
                    if root:
                        self.root_gates.append(inst)
                    output = design.pin_net.get((inst, "GCLK"))
                    if output:
                        pending.append((output, inst, gated or not root))
                elif CLOCK_BUFFER.fullmatch(master) and pin == "A":
                    self.buffers[inst] = branch
                    output = design.pin_net.get((inst, "Y" if "_inv_" in master else "X"))
                    if output:
                        pending.append((output, branch, gated))

    def trunk_buffers(self):
        return sorted(inst for inst, branch in self.buffers.items() if branch == "trunk")


def flop_clock_pins(design, net):
    return [inst for inst, pin in design.nets[net]
            if inst != "PIN" and pin == "CLK" and not CLOCK_GATE.fullmatch(design.components[inst][0])]


def read_plan(path):
    need_file(path)
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != PLAN_HEADER:
        fail(f"{path} does not start with {','.join(PLAN_HEADER)}")
    plan = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(PLAN_HEADER) or row[3] not in ("spare", "tie"):
                raise ValueError
            entry = dict(zip(PLAN_HEADER, row))
            entry["island"] = int(entry["island"])
            entry["centre"] = (float(entry["island_x_um"]), float(entry["island_y_um"]))
        except ValueError:
            fail(f"{path} line {number} cannot be read: {','.join(row)}")
        plan.append(entry)
    if not plan:
        fail(f"{path} lists no cell")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("plan", help="island plan written by flow/spares.tcl")
    parser.add_argument("--out", required=True, help="inventory CSV, one line per spare")
    parser.add_argument("--islands", help="CSV, one line per island")
    parser.add_argument("--used", help="used spares of a metal change (instance,cell,island,pins)")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    used = {}
    if args.used:
        need_file(args.used)
        try:
            used = read_used(args.used)
        except ValueError as error:
            fail(str(error))
    design = Design(args.def_file)
    macros = read_macros({master for master, *_ in design.components.values()})

    # islands of the plan
    islands = defaultdict(lambda: {"spares": [], "ties": [], "centre": None})
    for entry in plan:
        island = islands[entry["island"]]
        if island["centre"] not in (None, entry["centre"]):
            fail(f"{args.plan}: island {entry['island']:02d} has two centres")
        island["centre"] = entry["centre"]
        island["spares" if entry["role"] == "spare" else "ties"].append(entry)
    for number in range(max(islands) + 1):
        if not islands.get(number, {}).get("spares"):
            fail(f"{args.plan}: island {number:02d} has no spare cell")
    for entry in plan:
        if entry["instance"] not in design.components:
            fail(f"{entry['instance']} of the plan is not in {args.def_file}")
        if design.components[entry["instance"]][0] != entry["cell"]:
            fail(f"{entry['instance']} is {design.components[entry['instance']][0]} in {args.def_file}, "
                 f"{entry['cell']} in the plan")
    planned = {entry["instance"] for entry in plan}
    unplanned = sorted(name for name in design.components
                       if re.fullmatch(r"spare_\d+_(tie)?\d+", name) and name not in planned)
    if unplanned:
        fail(f"{len(unplanned)} spare and tie cells of {args.def_file} are not in {args.plan}, such as {unplanned[0]}")
    ties = {entry["instance"] for entry in plan if entry["role"] == "tie"}
    spares = {entry["instance"]: entry for entry in plan if entry["role"] == "spare"}
    for name, entry in sorted(used.items()):
        if name not in spares or (entry["cell"], entry["island"]) != (spares[name]["cell"], spares[name]["island"]):
            fail(f"{args.used}: {name} is no {entry['cell']} spare of island {entry['island']:02d} in {args.plan}")

    # signal pins of the used spares with their nets in the layout
    connected = {}
    for name in used:
        cell = spares[name]["cell"]
        pins = [pin for pin in macros[cell]["direction"] if macros[cell].get("use", {}).get(pin) not in
                ("POWER", "GROUND") and (name, pin) in design.pin_net]
        connected[name] = [f"{pin}={design.pin_net[(name, pin)]}" for pin in sorted(pins)]

    # tied pins: inputs on a net that a tie cell of the plan drives
    tied = {}
    for entry in plan:
        if entry["role"] != "spare" or entry["instance"] in used:
            continue
        name = entry["instance"]
        pins = []
        for pin in macros[entry["cell"]]["direction"]:
            if not is_input(macros, entry["cell"], pin):
                continue
            net = design.pin_net.get((name, pin))
            drivers = [inst for inst, tie_pin in design.nets.get(net, []) if inst in ties and tie_pin == TIE_PIN]
            if len(drivers) == 1:
                pins.append(f"{pin}={drivers[0]}")
        tied[name] = sorted(pins)
    if not any(tied.values()):
        fail(f"{args.def_file}: no spare input is on a net driven by a tie cell of the plan")

    # units by name; clock gates and the tree and repair buffers carry none
    voters = []
    for name, (master, *_) in design.components.items():
        unit = UNIT_NAME.match(name)
        if unit and not CLOCK_GATE.fullmatch(master):
            voters.append((unit.group(1), design.box(name, macros)))
    if not voters:
        fail(f"{args.def_file}: no cell name carries a unit")

    # clock leaves: nets that drive flop clock pins, kept if they can take one more
    clocks = {port: Clock(design, port) for port in CLOCKS}
    flop_clock = {}
    leaves = []
    for port, clock in clocks.items():
        found = 0
        for net, branch in clock.branch.items():
            flops = flop_clock_pins(design, net)
            for flop in flops:
                flop_clock[flop] = port
            found += bool(flops)
            loads = [inst for inst, pin in design.nets[net]
                     if inst != "PIN" and is_input(macros, design.components[inst][0], pin)]
            if not flops or len(loads) >= CLOCK_FANOUT:
                continue
            drivers = [inst for inst, pin in design.nets[net]
                       if inst == "PIN" or macros[design.components[inst][0]]["direction"].get(pin) == "OUTPUT"]
            shapes = design.wires(net) + [design.box(inst, macros) for inst, _ in design.nets[net] if inst != "PIN"]
            leaves.append({"clock": port, "net": net, "branch": branch, "gated": net in clock.gated,
                           "loads": len(loads), "driver": drivers[0] if drivers else "none", "shapes": shapes})
        if not found:
            fail(f"{args.def_file}: no net of {port} drives a flop")
    flops = [(port, design.box(flop, macros)) for flop, port in flop_clock.items()]

    # unit region and nearest leaves of each island
    rows = []
    for number in sorted(islands):
        island = islands[number]
        free = [entry for entry in island["spares"] if entry["instance"] not in used]
        centre = island["centre"]
        votes = Counter()
        nearest = {}
        for unit, box in voters:
            reach = distance(box, centre)
            if reach <= UNIT_RADIUS:
                votes[unit] += 1
                nearest[unit] = min(nearest.get(unit, reach), reach)
        unit = max(votes, key=lambda name: (votes[name], -nearest[name])) if votes else "none"

        # the clock of most registers around the island, the core clock if none
        nearby = Counter(port for port, box in flops if distance(box, centre) <= UNIT_RADIUS)
        port = nearby.most_common(1)[0][0] if nearby else "core_clk"
        row = {"island": number, "centre": centre, "unit": unit, "unit_cells": votes[unit] if votes else 0,
               "spares": len(free), "ties": len(island["ties"]), "clock": port}
        for gated in (False, True):
            reaches = [(min(distance(shape, centre) for shape in leaf["shapes"]), leaf["net"], index)
                       for index, leaf in enumerate(leaves) if leaf["clock"] == port and leaf["gated"] == gated]
            if not reaches and not gated:
                fail(f"{args.def_file}: no leaf net of {port} outside the leaf gates "
                     f"has fewer than {CLOCK_FANOUT} loads")
            row["gated" if gated else "free"] = (min(reaches)[0], leaves[min(reaches)[2]]) if reaches else None
        rows.append(row)
    units = {row["island"]: row["unit"] for row in rows}

    with open(args.out, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["instance", "cell", "island", "x_um", "y_um", "unit_region"]
                        + (["use", "pins"] if args.used else ["tied_pins"]))
        for entry in plan:
            if entry["role"] != "spare":
                continue
            name = entry["instance"]
            _, x, y, _ = design.components[name]
            cells = [name, entry["cell"], f"{entry['island']:02d}", f"{x:.2f}", f"{y:.2f}", units[entry["island"]]]
            if args.used:
                cells.append("used" if name in used else "free")
            writer.writerow(cells + [" ".join(connected[name] if name in used else tied[name])])
    if args.islands:
        with open(args.islands, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["island", "x_um", "y_um", "unit_region", "unit_cells", "spares", "ties", "clock",
                             "leaf_net", "branch", "driver", "loads", "distance_um",
                             "gated_net", "gate", "gated_driver", "gated_loads", "gated_distance_um"])
            for row in rows:
                cells = [f"{row['island']:02d}", f"{row['centre'][0]:.2f}", f"{row['centre'][1]:.2f}",
                         row["unit"], row["unit_cells"], row["spares"], row["ties"], row["clock"]]
                for kind in ("free", "gated"):
                    if row[kind] is None:
                        cells += ["none", "", "", "", ""]
                        continue
                    reach, leaf = row[kind]
                    cells += [leaf["net"], leaf["branch"], leaf["driver"], leaf["loads"], f"{reach:.1f}"]
                writer.writerow(cells)

    # summary
    print(f"{len(rows)} islands, {sum(row['spares'] for row in rows)} {'free ' if args.used else ''}spares with "
          f"{sum(len(pins) for pins in tied.values())} tied pins, {len(ties)} tie cells"
          + (f", {len(used)} spares used" if args.used else ""))
    print("unit regions: " + ", ".join(f"{unit} {count}" for unit, count in
                                       sorted(Counter(units.values()).items(), key=lambda item: (-item[1], item[0]))))
    for port in CLOCKS:
        free = sum(leaf["clock"] == port and not leaf["gated"] for leaf in leaves)
        gated = sum(leaf["clock"] == port and leaf["gated"] for leaf in leaves)
        print(f"{port}: {sum(row['clock'] == port for row in rows)} islands, leaf nets below {CLOCK_FANOUT} loads: "
              f"{free} on the trunk or behind a root gate, {gated} behind a leaf gate")
    for kind, words in (("free", "on the trunk or behind a root gate"), ("gated", "behind a leaf gate")):
        reaches = [(row[kind][0], row["island"]) for row in rows if row[kind]]
        if reaches:
            print(f"nearest open leaf {words}: median {statistics.median(reach for reach, _ in reaches):.1f} um, "
                  f"farthest {max(reaches)[0]:.1f} um (island {max(reaches)[1]:02d})")
    print(f"wrote {args.out}" + (f" and {args.islands}" if args.islands else ""))

if __name__ == "__main__":
    main()
