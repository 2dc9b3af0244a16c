#!/usr/bin/env python3
"""Checks of the hand-off views against the final layout."""

import argparse
import re
import sys

BLOCK = "moraine_tnl"
SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
# bit-cell kit frames that the SRAM GDS leaves empty, as the platform allows
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYER = "TopMetal2"
TOLERANCE_UM = 0.001


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print(f"  {'PASS' if ok else 'FAIL'}  {text}")
        self.failures += not ok

    def verdict(self, view):
        print(f"FAIL: {view}" if self.failures else f"PASS: {view}")
        return 1 if self.failures else 0


def listed(names):
    return f" ({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})" if names else ""


def def_pins(path):
    """Die and {pin: [(layer, x0, y0, x1, y1)]} in microns from a DEF's header and PINS section."""
    die = None
    pins = {}
    units = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                break
        text = []
        for line in source:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for entry in " ".join(text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name is None:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None or not layers:
                sys.exit(f"{path}: pin {name.group(1)} without a placed shape")
            if place.group(3) != "N":
                sys.exit(f"{path}: pin {name.group(1)} in orientation {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units))
        pins[name.group(1)] = shapes
    return die, pins


def lef_macro(path):
    text = open(path).read()
    macro = re.search(rf"^MACRO {BLOCK}\n(.*?)^END {BLOCK}", text, re.M | re.S)
    if macro is None:
        sys.exit(f"{path}: no MACRO {BLOCK}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = shapes
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layer = None
    for line in (section.group(1) if section else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    keepout = re.search(r"# keep-out ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", body)
    return size, pins, obstructions, keepout


def side(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = []
    if abs(x0 - die[0]) < TOLERANCE_UM:
        sides.append("west")
    if abs(x1 - die[2]) < TOLERANCE_UM:
        sides.append("east")
    if abs(y0 - die[1]) < TOLERANCE_UM:
        sides.append("south")
    if abs(y1 - die[3]) < TOLERANCE_UM:
        sides.append("north")
    return "/".join(sides) or "inside"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for a, b in zip(sorted(first), sorted(second)):
        if a[0] != b[0] or any(abs(p - q) > TOLERANCE_UM for p, q in zip(a[1:], b[1:])):
            return False
    return True


def netlist_ports(path):
    text = open(path).read()
    header = re.search(rf"module {BLOCK}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{path}: no module {BLOCK}")
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(value) for value in width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return ports


def check_lef(args):
    report = Report()
    die, wanted = def_pins(args.def_file)
    size, pins, obstructions, keepout = lef_macro(args.lef)
    ports = netlist_ports(args.netlist)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{args.lef}: {len(pins)} pins, {sum(len(shapes) for shapes in pins.values())} shapes")

    # outline and pins
    report.item(size is not None and abs(float(size.group(1)) - width) < TOLERANCE_UM
                and abs(float(size.group(2)) - height) < TOLERANCE_UM,
                f"size {size.group(1) + ' x ' + size.group(2) if size else 'missing'}, die {width:g} x {height:g} um")
    missing = sorted(set(wanted) - set(pins))
    extra = sorted(set(pins) - set(wanted))
    report.item(not missing and not extra, f"{len(wanted)} pins of the DEF, {len(missing)} missing{listed(missing)}, "
                f"{len(extra)} not in the DEF{listed(extra)}")
    unlisted = sorted(ports - set(pins))
    report.item(not unlisted, f"{len(ports)} ports of the netlist, {len(unlisted)} without a pin{listed(unlisted)}")
    moved = [name for name in wanted if name in pins and not same_shapes(wanted[name], pins[name])]
    report.item(not moved, f"pin shapes equal to the DEF's, {len(moved)} differ{listed(moved)}")
    placement = {}
    for name, shapes in pins.items():
        for shape in shapes:
            where = "supply" if name in ("VDD", "VSS") else side(shape, die)
            placement[(where, shape[0])] = placement.get((where, shape[0]), 0) + 1
    for (where, layer), count in sorted(placement.items()):
        print(f"        {count:4} shapes {where:6} on {layer}")
    stray = [name for name, shapes in pins.items() if name not in ("VDD", "VSS")
             and any(side(shape, die) == "inside" for shape in shapes)]
    report.item(not stray, f"signal pins on the die edge, {len(stray)} inside{listed(stray)}")
    supply = [shape[0] for name in ("VDD", "VSS") for shape in pins.get(name, [])]
    report.item(len(supply) == 10 and set(supply) == {"TopMetal1"}, f"supply pins: {len(supply)} shapes on {sorted(set(supply))}")
    on_chip_layer = sorted(name for name, shapes in pins.items() if any(shape[0] == CHIP_LAYER for shape in shapes))
    report.item(not on_chip_layer, f"no pin on {CHIP_LAYER}{listed(on_chip_layer)}")

    # obstructions
    report.item(set(obstructions) == set(BLOCK_LAYERS), f"obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")
    report.item(CHIP_LAYER not in obstructions, f"{CHIP_LAYER} free of obstructions")
    if keepout is None:
        report.item(False, "keep-out stated in the abstract")
    else:
        box = [float(value) for value in keepout.groups()]
        inside = [layer for layer in BLOCK_LAYERS if any(
            rect[0] < box[2] - TOLERANCE_UM and rect[2] > box[0] + TOLERANCE_UM
            and rect[1] < box[3] - TOLERANCE_UM and rect[3] > box[1] + TOLERANCE_UM for rect in obstructions.get(layer, []))]
        report.item(not inside, f"keep-out {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} open, "
                    f"obstructed on {len(inside)} of {len(BLOCK_LAYERS)} layers{listed(inside)}")
        die_area = width * height - (box[2] - box[0]) * (box[3] - box[1])
        short = [layer for layer in BLOCK_LAYERS
                 if sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in obstructions.get(layer, [])) < die_area - 1.0]
        report.item(not short, f"obstructions cover the die less the keep-out on every block layer{listed(short)}")
    return report.verdict("LEF abstract")


def check_gds(args):
    import klayout.db as db

    report = Report()
    die, _ = def_pins(args.def_file)
    args.width, args.height = die[2] - die[0], die[3] - die[1]
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{args.gds}: {layout.cells()} cells")
    report.item(tops == [BLOCK], f"top cells {', '.join(tops)}")
    if tops != [BLOCK]:
        return report.verdict("GDS")
    top = layout.top_cell()
    box = top.dbbox()
    report.item(abs(box.width() - args.width) < TOLERANCE_UM and abs(box.height() - args.height) < TOLERANCE_UM,
                f"{BLOCK} {box.width():g} x {box.height():g} um, die {args.width:g} x {args.height:g} um")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    report.item(not ghosts, f"no cell only referenced, {len(ghosts)} found{listed(ghosts)}")
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not EMPTY_ALLOWED.match(cell.name)]
    report.item(not empty, f"no empty cell, {len(empty)} found{listed(empty)}")
    masters = [layout.cell(index) for index in top.each_child_cell()]
    cells = [cell for cell in masters if cell.name.startswith("sg13g2_")]
    bare = [cell.name for cell in cells if sum(cell.shapes(layer).size() for layer in layout.layer_indexes()) == 0]
    report.item(cells and not bare, f"{len(cells)} kit cells placed, {len(bare)} without shapes{listed(bare)}")
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            report.item(False, f"{name} missing")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        size = cell.dbbox()
        report.item(shapes > 0 and cell.child_cells() > 0 and not size.empty(),
                    f"{name}: {size.width():g} x {size.height():g} um, {shapes} shapes and {cell.child_cells()} child cells")
    return report.verdict("GDS")


def check_liberty(args):
    report = Report()
    text = open(args.liberty).read()
    reference = open(args.reference).read()
    cell = re.search(r'cell \("?(\w+)"?\)\s*\{\s*area : ([0-9.]+)', text)
    report.item(cell is not None and cell.group(1) == BLOCK and float(cell.group(2)) > 0,
                f"cell {cell.group(1) if cell else 'missing'}, area {cell.group(2) if cell else '-'} um2")
    for key in ("nom_voltage", "nom_temperature"):
        model = re.search(rf"^\s*{key}\s*:\s*(-?[0-9.]+)", text, re.M)
        kit = re.search(rf"^\s*{key}\s*:\s*(-?[0-9.]+)", reference, re.M)
        report.item(model is not None and kit is not None and abs(float(model.group(1)) - float(kit.group(1))) < 1e-6,
                    f"{key} {model.group(1) if model else 'missing'}, kit cells {kit.group(1) if kit else 'missing'}")
    pins = set(re.findall(r'^\s*pin\s*\("?([^")]+)"?\)', text, re.M))
    buses = re.findall(r'^\s*bus\s*\("?([^")]+)"?\)', text, re.M)
    ports = netlist_ports(args.netlist)
    names = {port.split("[")[0] for port in ports}
    unseen = sorted(names - pins - set(buses) - {pin.split("[")[0] for pin in pins})
    report.item(not unseen, f"{len(names)} port names of the netlist, {len(unseen)} missing{listed(unseen)}")
    arcs = {kind: len(re.findall(rf"timing_type : {kind};", text)) for kind in ("setup_rising", "hold_rising", "rising_edge")}
    report.item(all(arcs.values()), ", ".join(f"{count} {kind}" for kind, count in arcs.items()))
    return report.verdict(f"timing model {args.liberty}")


def check_spef(args):
    report = Report()
    design = None
    nets = 0
    with open(args.spef) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    report.item(design == BLOCK, f"design {design}")
    report.item(nets >= args.min_nets, f"{nets} nets, at least {args.min_nets} expected")
    return report.verdict(f"parasitics {args.spef}")


def check_sdc(args):
    report = Report()
    text = open(args.sdc).read()
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    report.item(sorted(clocks) == ["core_clk", "fabric_clk"], f"clocks {', '.join(clocks) or 'none'}")
    sourced = re.findall(r"^\s*source\b.*", text, re.M)
    report.item(not sourced, f"self-contained, {len(sourced)} source lines")
    for command in ("set_input_delay", "set_output_delay", "set_case_analysis", "set_load", "set_driving_cell"):
        count = len(re.findall(rf"^{command}\b", text, re.M))
        report.item(count > 0, f"{count} {command}")
    return report.verdict(f"constraints {args.sdc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--netlist", required=True)
    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--def", dest="def_file", required=True)
    liberty = views.add_parser("liberty")
    liberty.add_argument("liberty")
    liberty.add_argument("--reference", required=True, help="the corner's standard-cell Liberty")
    liberty.add_argument("--netlist", required=True)
    spef = views.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--min-nets", type=int, default=1)
    sdc = views.add_parser("sdc")
    sdc.add_argument("sdc")
    args = parser.parse_args()
    checks = {"lef": check_lef, "gds": check_gds, "liberty": check_liberty, "spef": check_spef, "sdc": check_sdc}
    return checks[args.view](args)


if __name__ == "__main__":
    sys.exit(main())
