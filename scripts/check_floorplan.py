#!/usr/bin/env python3
"""Checks a placed or routed moraine_tnl DEF against the floorplan and the scan plan."""
import argparse
import collections
import csv
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CAPTURE_DISTANCE = 100.0
CHAIN_BALANCE = 0.10
CORE_CHAINS = 7
SPARE_SHARE = (1.0, 3.0)
# macros snap to the rows, 3.78 um apart
ROW_SNAP = 3.8

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antennanp)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"sg13g2_s?df")
SPARE_NAME = re.compile(r"spare_(\d+)_(tie)?\d+")
PLAN_HEADER = ["instance", "cell", "island", "role", "x_um", "y_um", "orient", "island_x_um", "island_y_um"]

PORT_EDGES = [
    (r"fabric_clk|fabric_rst_n|pkt_.*", "west"),
    (r"core_clk|core_rst_n|vtx_.*", "east"),
    (r"test_mode|scan_en|scan_in.*|scan_out.*", "south"),
]

# planned place and pin edge of each wrapper's macro
MACRO_PLAN = {
    "u_mtx_bank0": ("south row", "north"),
    "u_lgt_bank0": ("south row", "north"),
    "u_obuf_lo": ("south row", "north"),
    "u_mtx_bank1": ("north row", "south"),
    "u_lgt_bank1": ("north row", "south"),
    "u_scr_bank1": ("north row", "south"),
    "u_obuf_hi": ("under keep-out", "south"),
    "u_ivb0": ("below centre", "south"),
    "u_ivb1": ("above centre", "north"),
    "u_ucode": ("across centre", "north"),
    "u_scr_bank0": ("south half", "south"),
}


def read_settings(path):
    settings = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_rows(path, header):
    """Numbered rows of a CSV file that must start with the given header."""
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != header:
        raise ValueError(f"{path} does not start with {','.join(header)}")
    return enumerate(rows[1:], start=2)


def read_plan(path):
    plan = {}
    for number, row in read_rows(path, PLAN_HEADER):
        if len(row) != len(PLAN_HEADER) or row[3] not in ("spare", "tie") or row[0] in plan:
            raise ValueError(f"{path} line {number} cannot be read: {','.join(row)}")
        entry = dict(zip(PLAN_HEADER, row))
        entry["island"] = int(entry["island"])
        for key in ("x_um", "y_um", "island_x_um", "island_y_um"):
            entry[key] = float(entry[key])
        plan[entry["instance"]] = entry
    return plan


def read_mix(settings):
    words = settings["SPARE_MIX"].split()
    if not words or len(words) % 2:
        raise ValueError(f"SPARE_MIX is not a list of cells and counts: {settings['SPARE_MIX']}")
    return {cell: int(count) for cell, count in zip(words[::2], words[1::2])}


def mix_difference(cells, mix):
    """What an island holds beyond its mix and lacks of it, empty if it holds the mix."""
    if not cells:
        return "no spares"
    over = cells - collections.Counter(mix)
    short = collections.Counter(mix) - cells
    return ", ".join([f"{count} {cell} over" for cell, count in sorted(over.items())]
                     + [f"{count} {cell} short" for cell, count in sorted(short.items())])


def read_cells(path):
    """Cell count of each type in a flat gate-level netlist."""
    text = open(path).read()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path} has no endmodule")
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    cells = collections.Counter(cell for cell in found if cell != "module")
    if not cells:
        raise ValueError(f"{path} holds no cells")
    return cells


def read_lef(path, macros):
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] in ("DIRECTION", "USE") and pin:
            macros[name].setdefault(words[0].lower(), {})[pin] = words[1]
        elif words[0] == "RECT" and pin:
            macros[name]["pins"].setdefault(pin, []).append(tuple(map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
            pin = None
            name = None if words[1] == name else name


def unescape(name):
    return name.replace("\\", "")


def read_points(text, scale):
    """Points of a DEF path, where * repeats the coordinate before."""
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
    return points


def read_def(path):
    design = {"components": {}, "status": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "wires": []}
    declared = {}
    statements = collections.Counter()
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["die"] = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = None
    for statement in re.split(r";\s*\n", text):
        lines = statement.strip().split("\n")
        while lines and not lines[0].lstrip().startswith("-"):
            keyword = lines.pop(0).split()[:2]
            section = keyword[0] if keyword and keyword[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") else None
            if section:
                declared[section] = int(keyword[1])
        statement = "\n".join(lines).strip()
        if section is None or not statement.startswith("-"):
            continue
        statements[section] += 1
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            location = (float(match.group(2)) / scale, float(match.group(3)) / scale, match.group(4)) if match else None
            design["components"][unescape(words[1])] = (words[2], location)
            design["status"][unescape(words[1])] = match.group(1) if match else "UNPLACED"
        elif section == "PINS":
            shapes = []
            for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement):
                x1, y1, x2, y2, x, y = (float(port.group(i)) / scale for i in range(2, 8))
                shapes.append((port.group(1), x + x1, y + y1, x + x2, y + y2))
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            design["pins"][unescape(words[1])] = {"net": unescape(net), "shapes": shapes}
        elif section == "BLOCKAGES":
            rect = [float(v) / scale for v in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement).groups()]
            layer = re.search(r"- LAYER (\S+)", statement)
            kind = layer.group(1) if layer else ("halo" if "COMPONENT" in statement else "placement")
            design["blockages"].append((kind, rect))
        elif section == "SPECIALNETS":
            for part in re.split(r"\b(?:ROUTED|NEW|FIXED|SHIELD)\s+", statement)[1:]:
                layer, width = part.split()[0], float(part.split()[1]) / scale
                design["special"].append((layer, width, read_points(part, scale), words[1]))
        elif section == "NETS":
            name = unescape(words[1])
            head = statement.split("+", 1)[0]
            design["nets"][name] = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["wires"].append((layer, name))

    # every section read whole
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise ValueError(f"{path} has no {section} section")
    for section, count in declared.items():
        if statements[section] != count:
            raise ValueError(f"{section} of {path}: {statements[section]} of {count} statements read")
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(rect, box):
    return rect[0] <= box[0] + 0.01 and rect[1] <= box[1] + 0.01 and rect[2] >= box[2] - 0.01 and rect[3] >= box[3] - 0.01


def wire_box(points, width):
    """Box of a special wire, which ends flush at its end points."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    if len(points) > 1 and min(xs) == max(xs):
        return (xs[0] - width / 2, min(ys), xs[0] + width / 2, max(ys))
    if len(points) > 1 and min(ys) == max(ys):
        return (min(xs), ys[0] - width / 2, max(xs), ys[0] + width / 2)
    return (min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2)


def such_as(items):
    return f", such as {items[0]}" if items else ""


class Check:
    def __init__(self, def_file, settings, routed, plan_file, synth_file):
        self.routed = routed
        self.plan = read_plan(plan_file)
        self.mix = read_mix(settings)
        self.reach = float(settings["SPARE_REACH"])
        self.synth_file = synth_file
        self.failures = 0
        self.macros = {}
        read_lef(os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"), self.macros)
        for sram in SRAMS:
            read_lef(os.path.join(SRAM_LEF, sram + ".lef"), self.macros)
        self.design = read_def(def_file)
        self.components = self.design["components"]
        self.width = float(settings["OUTLINE_WIDTH"])
        self.height = float(settings["OUTLINE_HEIGHT"])
        margin = float(settings["CORE_MARGIN"])
        size = float(settings["KEEPOUT_SIZE"])
        self.halo = float(settings["MACRO_HALO"])
        self.seam = float(settings["IVB_SEAM"])
        self.planned = float(settings["PLANNED_UTILIZATION"])
        self.growth = float(settings["ROUTED_CELL_GROWTH"])
        self.top_layer = settings["MAX_ROUTING_LAYER"]
        self.core = (margin, margin, self.width - margin, self.height - margin)
        self.keepout = (self.width - size, self.height - size, self.width, self.height)
        self.centre_y = self.height / 2
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                self.loads[net].append((component, pin))
                self.pin_net[(component, pin)] = net
        self.placed_macros = {}
        for name, (master, location) in self.components.items():
            if master in SRAMS and location:
                wrapper = next((part for part in name.split(".") if part in MACRO_PLAN), name)
                self.placed_macros[wrapper] = (name, master, location, self.box(master, location))

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1

    def area(self, master):
        width, height = self.macros[master]["size"]
        return width * height

    def box(self, master, location):
        width, height = self.macros[master]["size"]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def pin_edge(self, master, orient):
        """Edge of a placed SRAM on which its signal pins lie."""
        height = self.macros[master]["size"][1]
        ys = [rect[1] for pin, rects in self.macros[master]["pins"].items() if pin.startswith("A_") for rect in rects]
        bottom = sum(1 for y in ys if y < height / 2) >= len(ys) / 2
        return "south" if bottom != (orient in ("S", "FS")) else "north"

    def pin_location(self, master, pin, location):
        width, height = self.macros[master]["size"]
        x1, y1, x2, y2 = self.macros[master]["pins"][pin][0]
        px, py = (x1 + x2) / 2, (y1 + y2) / 2
        x, y, orient = location
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return x + px, y + py

    def outline(self):
        die = self.design["die"]
        self.item("outline", abs(die[2] - self.width) < 0.01 and abs(die[3] - self.height) < 0.01,
                  f"die {die[2]:.1f} x {die[3]:.1f} um, settings {self.width:.1f} x {self.height:.1f} um")
        aspect = die[2] / die[3]
        self.item("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"width over height {aspect:.4f}, planned {ASPECT} +- {100 * ASPECT_TOLERANCE:.1f}%")

    def utilization(self):
        cells = macros = spares = 0.0
        unplaced = []
        for name, (master, location) in self.components.items():
            if location is None:
                unplaced.append(name)
            elif name in self.plan:
                spares += self.area(master)
            elif not NOT_COUNTED.match(master):
                width, height = self.macros[master]["size"]
                if master in SRAMS:
                    macros += width * height
                else:
                    cells += width * height
        self.item("placed", not unplaced, f"{len(unplaced)} unplaced instances{such_as(unplaced)}")
        core, keepout = self.core, self.keepout
        corner = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
        free = (core[2] - core[0]) * (core[3] - core[1]) - max(0, corner[2] - corner[0]) * max(0, corner[3] - corner[1])
        used = 100 * (cells + spares + macros) / free
        detail = (f"{used:.1f}% (cells {cells:.0f} um2, spares and ties {spares:.0f} um2, macros {macros:.0f} um2, "
                  f"core less keep-out {free:.0f} um2)")
        # A placed design still lacks the tree and repair buffers, so its
        # cells are scaled by the growth that the last routed layout measured.
        # The spares are fixed and do not grow.
        if not self.routed:
            used = 100 * (cells * self.growth + spares + macros) / free
            detail += f", {used:.1f}% once routed at {self.growth:.3f} times the cell area, spares unscaled"
        self.item("utilization", abs(used - self.planned) <= UTILIZATION_TOLERANCE,
                  f"{detail}, planned {self.planned:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")

    def islands(self):
        planned = {entry["island"] for entry in self.plan.values()}
        mixes = collections.defaultdict(collections.Counter)
        for name, (master, location) in self.components.items():
            match = SPARE_NAME.fullmatch(name)
            if match and not match.group(2):
                mixes[int(match.group(1))][master] += 1
        differences = {island: mix_difference(mixes.get(island), self.mix) for island in sorted(planned | set(mixes))}
        wrong = [f"island {island:02d} ({difference})" for island, difference in differences.items() if difference]
        self.item("spare islands", planned and set(mixes) == planned and not wrong,
                  f"{len(mixes)} islands, {len(planned)} planned, {len(wrong)} off the mix of "
                  f"{sum(self.mix.values())} spares" + such_as(wrong))
        loose = [f"{name} {self.design['status'].get(name, 'missing')}" for name in sorted(self.plan)
                 if self.design["status"].get(name) != "FIXED"]
        self.item("spares fixed", not loose, f"{len(self.plan) - len(loose)} of {len(self.plan)} spares and ties FIXED"
                  + such_as(loose))

    def spare_reach(self):
        centres = {(entry["island_x_um"], entry["island_y_um"]) for entry in self.plan.values()}
        if not centres:
            self.item("spare reach", False, "no island in the plan")
            return
        worst, register = -1.0, None
        beyond = 0
        for name, (master, location) in self.components.items():
            if not master.startswith("sg13g2_sdf") or name in self.plan or location is None:
                continue
            distance = min(abs(location[0] - x) + abs(location[1] - y) for x, y in centres)
            beyond += distance > self.reach
            if distance > worst:
                worst, register = distance, name
        self.item("spare reach", register is not None and worst <= self.reach,
                  f"{beyond} registers beyond {self.reach:.0f} um of an island centre, "
                  f"worst {worst:.1f} um at {register}")

    def spare_area(self):
        cells = read_cells(self.synth_file)
        synthesized = sum(count * self.area(cell) for cell, count in cells.items() if cell not in SRAMS)
        spares = sum(self.area(entry["cell"]) for entry in self.plan.values() if entry["role"] == "spare")
        ties = sum(self.area(entry["cell"]) for entry in self.plan.values() if entry["role"] == "tie")
        shares = [100 * spares / synthesized, 100 * (spares + ties) / synthesized]
        low, high = SPARE_SHARE
        self.item("spare area", all(low <= share <= high for share in shares),
                  f"spares {spares:.0f} um2 ({shares[0]:.2f}%), with ties {spares + ties:.0f} um2 ({shares[1]:.2f}%) "
                  f"of {synthesized:.0f} um2 of cells after synthesis, planned {low:.0f}% to {high:.0f}%")

    def keepout_empty(self):
        inside = [name for name, (master, location) in self.components.items()
                  if location and overlap(self.box(master, location), self.keepout)]
        self.item("keep-out cells", not inside, f"{len(inside)} instances in the keep-out{such_as(inside)}")
        blockages = self.design["blockages"]
        covered = {kind for kind, rect in blockages if covers(rect, self.keepout)}
        missing = [layer for layer in ROUTING_LAYERS if layer not in covered]
        self.item("keep-out blockages", not missing and "placement" in covered,
                  f"placement blockage {'present' if 'placement' in covered else 'missing'}, "
                  f"routing blockages missing on {missing or 'no layer'}")
        grid = [(layer, net) for layer, width, points, net in self.design["special"]
                if points and overlap(wire_box(points, width), self.keepout)]
        self.item("keep-out grid", not grid, f"{len(grid)} supply shapes in the keep-out{such_as(grid)}")
        pins = [name for name, pin in self.design["pins"].items() for shape in pin["shapes"] if overlap(shape[1:], self.keepout)]
        self.item("keep-out pins", not pins, f"{len(pins)} pins in the keep-out{such_as(pins)}")

    def pin_sides(self):
        die = self.design["die"]
        wrong = []
        for name, pin in self.design["pins"].items():
            if name in ("VDD", "VSS"):
                continue
            edge = next((side for pattern, side in PORT_EDGES if re.fullmatch(pattern, name)), None)
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                touches = {"west": x1 <= die[0] + 0.01, "east": x2 >= die[2] - 0.01,
                           "south": y1 <= die[1] + 0.01, "north": y2 >= die[3] - 0.01}
                if edge is None or not touches[edge]:
                    wrong.append(f"{name} not on the {edge or 'planned'} edge")
        signal_pins = len(self.design["pins"]) - 2
        self.item("pin sides", not wrong, f"{signal_pins} signal pins, {len(wrong)} off their edge{such_as(wrong)}")

    def macro_places(self):
        missing = sorted(set(MACRO_PLAN) - set(self.placed_macros))
        extra = sorted(set(self.placed_macros) - set(MACRO_PLAN))
        self.item("macros", not missing and not extra,
                  f"{len(self.placed_macros)} placed, missing {missing or 'none'}, unplanned {extra or 'none'}")
        core, keepout, centre_y = self.core, self.keepout, self.centre_y
        for wrapper, (place, facing) in MACRO_PLAN.items():
            if wrapper not in self.placed_macros:
                continue
            name, master, location, box = self.placed_macros[wrapper]
            edge = self.pin_edge(master, location[2])
            where = {
                "south row": abs(box[1] - core[1]) < ROW_SNAP,
                "north row": abs(box[3] - core[3]) < ROW_SNAP,
                "under keep-out": box[3] <= keepout[1] - self.halo + 0.01 and box[1] > centre_y
                and abs(box[2] - core[2]) < ROW_SNAP,
                "below centre": abs(box[3] + self.seam / 2 - centre_y) < ROW_SNAP,
                "above centre": abs(box[1] - self.seam / 2 - centre_y) < ROW_SNAP,
                "across centre": box[1] < centre_y < box[3],
                "south half": box[3] < centre_y,
            }[place]
            inside = covers(core, box)
            self.item(f"macro {wrapper}", where and edge == facing and inside,
                      f"{location[2]} at ({box[0]:.1f}, {box[1]:.1f}), {place} {'yes' if where else 'no'}, "
                      f"pins face {edge} (planned {facing}), inside the core {'yes' if inside else 'no'}")

    def macro_spacing(self):
        close = []
        names = sorted(self.placed_macros)
        for index, first in enumerate(names):
            a = self.placed_macros[first][3]
            for second in names[index + 1:]:
                b = self.placed_macros[second][3]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                back_to_back = {first, second} == {"u_ivb0", "u_ivb1"} and abs(gap - self.seam) < 0.5
                if gap < 2 * self.halo - 0.5 and not back_to_back:
                    close.append(f"{first} and {second} {gap:.1f} um apart")
            grown = (a[0] - self.halo, a[1] - self.halo, a[2] + self.halo, a[3] + self.halo)
            if overlap(grown, self.keepout):
                close.append(f"{first} within its halo of the keep-out")
        self.item("macro spacing", not close, f"{len(close)} pairs closer than {2 * self.halo:.0f} um{such_as(close)}")

    def row_widths(self):
        for row in ("south row", "north row"):
            members = sorted((entry[3] for wrapper, entry in self.placed_macros.items()
                              if MACRO_PLAN.get(wrapper, ("",))[0] == row), key=lambda box: box[0])
            needed = sum(box[2] - box[0] for box in members) + 2 * self.halo * (len(members) - 1)
            end = self.core[2] if row == "south row" else self.keepout[0] - self.halo
            free = end - self.core[0]
            self.item(f"{row} width", needed <= free and all(box[2] <= end + 0.01 for box in members),
                      f"{len(members)} macros need {needed:.1f} um of {free:.1f} um free")

    def capture_registers(self):
        """Read-data flops up to two gates behind an SRAM output pin."""
        far = []
        checked = 0
        for wrapper, (name, master, location, box) in self.placed_macros.items():
            for pin in self.macros[master]["pins"]:
                if not pin.startswith("A_DOUT") or (name, pin) not in self.pin_net:
                    continue
                px, py = self.pin_location(master, pin, location)
                front = [(self.pin_net[(name, pin)], 2)]
                while front:
                    net, depth = front.pop()
                    for component, load_pin in self.loads[net]:
                        master_name, where = self.components.get(component, (None, None))
                        if where is None or master_name in SRAMS:
                            continue
                        if FLOP.match(master_name):
                            if load_pin == "D":
                                checked += 1
                                distance = abs(where[0] - px) + abs(where[1] - py)
                                if distance > CAPTURE_DISTANCE:
                                    far.append(f"{component} {distance:.0f} um from {wrapper}/{pin}")
                        elif depth > 0:
                            front.extend((self.pin_net[(component, out)], depth - 1)
                                         for out in OUTPUT_PINS if (component, out) in self.pin_net)
        self.item("capture registers", checked > 0 and not far,
                  f"{checked} read-data registers, {len(far)} beyond {CAPTURE_DISTANCE:.0f} um of their pin{such_as(far)}")

    def clock_of(self, flop, drivers):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            component = driver[0]
            upstream = "CLK" if self.components[component][0].startswith("sg13g2_slgcp") else "A"
            net = self.pin_net.get((component, upstream))
        return None

    def successor(self, net, index):
        """The next flop of chain index after a net, through buffers, or 'end' at its scan output."""
        front, seen = [net], set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", f"scan_out[{index}]") in self.design["nets"].get(net, []):
                return "end"
            for component, pin in self.loads.get(net, []):
                if pin == "SCD":
                    return component
                if pin == "A" and BUFFER.match(self.components[component][0]):
                    front.extend(n for n in (self.pin_net.get((component, "X")), self.pin_net.get((component, "Y"))) if n)
        return None

    def scan_chains(self):
        drivers = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                if component == "PIN" and pin in ("core_clk", "fabric_clk"):
                    drivers[net] = ("PIN", pin)
                elif component != "PIN" and pin in OUTPUT_PINS:
                    drivers[net] = (component, pin)
        chains = []
        problems = []
        for index in range(1 + CORE_CHAINS):
            net = self.pin_net.get(("PIN", f"scan_in[{index}]"))
            flops = []
            while net is not None and len(flops) < len(self.components):
                following = self.successor(net, index)
                if following == "end":
                    break
                if following is None:
                    problems.append(f"chain {index} stops after {flops[-1] if flops else 'its scan input'}")
                    break
                flops.append(following)
                net = self.pin_net.get((following, "Q"))
            chains.append(flops)
        counts = [len(chain) for chain in chains]
        flops = [name for name, (master, location) in self.components.items() if FLOP.match(master) and name not in self.plan]
        plain = [name for name in flops if not self.components[name][0].startswith("sg13g2_sdf")]
        spares = [name for name, (master, location) in self.components.items() if FLOP.match(master) and name in self.plan]
        problems += [f"{name} stitched into chain {index}" for index, chain in enumerate(chains) for name in chain if name in self.plan]
        self.item("scan chains", not problems and not plain and sum(counts) == len(flops),
                  f"chains of {counts}, {sum(counts)} of {len(flops)} flops stitched, {len(plain)} without scan, "
                  f"{len(spares)} spare flops not counted" + (f", {problems[0]}" if problems else ""))
        core_counts = counts[1:]
        if min(core_counts):
            spread = (max(core_counts) - min(core_counts)) / (sum(core_counts) / len(core_counts))
            self.item("chain balance", spread <= CHAIN_BALANCE,
                      f"core chains 1 to {CORE_CHAINS} differ by {100 * spread:.1f}% (at most {100 * CHAIN_BALANCE:.0f}%)")
        else:
            self.item("chain balance", False, "a core chain is empty")
        mixed = []
        for index, chain in enumerate(chains):
            clock = "fabric_clk" if index == 0 else "core_clk"
            other = [flop for flop in chain if self.clock_of(flop, drivers) != clock]
            if other:
                mixed.append(f"chain {index} holds {len(other)} flops off {clock}, such as {other[0]}")
        self.item("chain domains", not mixed, "chain 0 on fabric_clk, chains 1 to 7 on core_clk" + (f", but {mixed[0]}" if mixed else ""))
        order = []
        pairs = 0
        registers = {flop.split("$")[0] for flop in flops}
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                match = re.match(r"(.*)stage1([^$]*)", flop)
                second = f"{match.group(1)}stage2{match.group(2)}" if match else None
                if second not in registers:
                    continue
                pairs += 1
                if [name.split("$")[0] for name in chain[position + 1:position + 2]] != [second]:
                    order.append(f"{flop} in chain {index} is not followed by its second stage")
        self.item("synchronizer order", pairs > 0 and not order,
                  f"{pairs} synchronizer stages, {len(order)} not followed by their second stage{such_as(order)}")

    def layers(self):
        if self.top_layer not in ROUTING_LAYERS:
            self.item("routing layers", False, f"unknown top layer {self.top_layer}")
            return
        top = ROUTING_LAYERS.index(self.top_layer)
        high = [f"{net} on {layer}" for layer, net in self.design["wires"] if ROUTING_LAYERS.index(layer) > top]
        self.item("routing layers", not high, f"signal wires up to {self.top_layer}, {len(high)} above{such_as(high)}")
        shapes = [net for layer, width, points, net in self.design["special"] if layer == "TopMetal2"]
        shapes += [name for name, pin in self.design["pins"].items() for shape in pin["shapes"] if shape[0] == "TopMetal2"]
        shapes += [net for layer, net in self.design["wires"] if layer == "TopMetal2"]
        self.item("TopMetal2", not shapes, f"{len(shapes)} shapes on TopMetal2{such_as(shapes)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true", help="the DEF is the final, routed layout")
    parser.add_argument("--plan", default="build/flow/moraine_tnl.spares.csv", help="spare-cell plan of the placement")
    parser.add_argument("--synth", default="build/flow/synth/moraine_tnl.v", help="netlist after synthesis")
    args = parser.parse_args()
    check = Check(args.def_file, read_settings(args.config), args.routed, args.plan, args.synth)
    check.outline()
    check.utilization()
    check.islands()
    check.spare_reach()
    check.spare_area()
    check.keepout_empty()
    check.pin_sides()
    check.macro_places()
    check.macro_spacing()
    check.row_widths()
    check.capture_registers()
    check.scan_chains()
    check.layers()
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  the check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
