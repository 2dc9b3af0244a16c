"""Cells of a flat netlist by unit, as RST tables.

With --liberty, a second table gives each unit's cells and area by cell type.
"""
import argparse
import collections
import re

UNITS = ["u_fifo", "u_decoder", "u_sequencer", "u_lane0", "u_lane1", "u_newton", "u_formatter"]
PARTS = ["u_regfile", "u_multiplier", "u_mul", "u_front", "u_port", "u_fetch", "u_issue", "u_control"]
KINDS = [
    ("flops", r"sg13g2_s?df"),
    ("clock gates", r"sg13g2_\w*gcp"),
    ("AND-OR", r"sg13g2_(a22oi|a221oi|a222oi|mux)"),
    ("XOR", r"sg13g2_(xor|xnor)"),
    ("buffers, inverters", r"sg13g2_(buf|inv|dlygate)"),
    ("other logic", r"sg13g2_"),
]


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    return next((part for part in parts[:2] if part in UNITS), "top level")


def part_of(name):
    unit = unit_of(name)
    parts = name.lstrip("\\").split(".")[:-1]
    part = next((part for part in parts if part in PARTS), None)
    return f"{unit}.{part}" if part and unit != "top level" else unit


def kind_of(master):
    return next(kind for kind, pattern in KINDS if re.match(pattern, master))


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, area in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas.setdefault(name, float(area))
    return areas


def read_netlist(path, place_of):
    text = open(path).read()
    cells = re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S)
    loads = collections.defaultdict(list)
    masters = {}
    owner = {}
    logic = []
    for master, name, body in cells:
        masters[name] = master
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        outputs = [net for pin, net in pins.items() if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")]
        inputs = [net for pin, net in pins.items() if net and net not in outputs]
        if re.match(r"sg13g2_s?df", master) or master.startswith("RM_"):
            owner[name] = place_of(name)
        else:
            logic.append((name, outputs))
        for net in inputs:
            loads[net].append(name)
    # Logic has no unit in its name: it goes to the unit whose registers it feeds most.
    outputs_of = {name: outputs for name, outputs in logic}
    votes = {}
    for name, outputs in logic:
        count = collections.Counter()
        seen = {name}
        front = list(outputs)
        while front and len(seen) < 2000:
            net = front.pop()
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if load in owner:
                    count[owner[load]] += 1
                else:
                    front.extend(outputs_of.get(load, []))
        votes[name] = count.most_common(1)[0][0] if count else place_of(name)
    return masters, {**owner, **votes}


def unit_table(masters, places):
    totals = collections.Counter(places.values())
    rows = [(unit, totals[unit]) for unit in UNITS + ["top level"]]
    width = max(len(unit) for unit, _ in rows) + 2
    rule = "=" * width + " " + "=" * 8
    print(rule)
    print("Unit".ljust(width), "Cells".rjust(8))
    print(rule)
    for unit, count in rows:
        print(f"{unit:<{width}} {count:>8}")
    print(f"{'total':<{width}} {sum(totals.values()):>8}")
    print(rule)


def kind_table(masters, places, areas):
    cells = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(collections.Counter)
    for name, place in places.items():
        master = masters[name]
        if not master.startswith("sg13g2_"):
            continue
        if master not in areas:
            raise SystemExit(f"no area for {master}")
        kind = kind_of(master)
        for key in (place, "total"):
            cells[key][kind] += 1
            area[key][kind] += areas[master]
    order = []
    for unit in UNITS + ["top level"]:
        order += sorted(key for key in cells if key == unit or key.startswith(unit + "."))
    order.append("total")
    names = [kind for kind, _ in KINDS]
    width = max(len(key) for key in order) + 2
    columns = [width] + [max(len(kind), 8) for kind in names] + [8, 10]
    rule = " ".join("=" * column for column in columns)
    print(rule)
    print(" ".join(text.ljust(column) if index == 0 else text.rjust(column)
                   for index, (text, column) in enumerate(zip(["Unit"] + names + ["cells", "area um2"], columns))))
    print(rule)
    for key in order:
        row = [key] + [f"{cells[key][kind]:,}" for kind in names]
        row += [f"{sum(cells[key].values()):,}", f"{sum(area[key].values()):,.0f}"]
        print(" ".join(text.ljust(column) if index == 0 else text.rjust(column)
                       for index, (text, column) in enumerate(zip(row, columns))))
        row = [""] + [f"{area[key][kind]:,.0f}" for kind in names] + ["", ""]
        print(" ".join(text.ljust(column) if index == 0 else text.rjust(column)
                       for index, (text, column) in enumerate(zip(row, columns))))
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", help="libraries for areas; prints cells and area by cell type")
    args = parser.parse_args()
    if args.liberty:
        masters, places = read_netlist(args.netlist, part_of)
        kind_table(masters, places, read_areas(args.liberty))
    else:
        masters, places = read_netlist(args.netlist, unit_of)
        unit_table(masters, places)


if __name__ == "__main__":
    main()
