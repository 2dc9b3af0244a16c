#!/usr/bin/env python3
"""Power of the routed netlist by kind and by unit, for the idle, transform-only and workload runs."""

import argparse
import collections
import json
import re
import sys

RUNS = ("idle", "transform", "workload")
KINDS = (
    "trunk above root gates",
    "fabric clock tree",
    "root gates",
    "trees below root gates",
    "leaf gates",
    "trees below leaf gates",
    "flops",
    "other logic",
    "spare cells",
    "decap",
    "SRAM clock pins",
    "SRAM access",
)
UNITS = ("clock root", "decoder", "fifo", "sequencer", "lane0", "lane1", "newton", "formatter", "memories", "resets",
         "spares and decap")
# instance name prefixes of each unit, SRAM wrappers apart
UNIT_PREFIXES = (
    ("u_decoder.", "decoder"),
    ("u_fifo.", "fifo"),
    ("u_sequencer.", "sequencer"),
    ("u_lane0.", "lane0"),
    ("g_lane1.u_lane1.", "lane1"),
    ("u_newton.", "newton"),
    ("u_formatter.", "formatter"),
    ("u_core_rst_sync.", "resets"),
    ("u_fabric_rst_sync.", "resets"),
)
ROOT_GATES = {
    "u_cg_decoder.u_cell": "decoder",
    "u_cg_sequencer.u_cell": "sequencer",
    "u_cg_lane0.u_cell": "lane0",
    "g_lane1.u_cg_lane1.u_cell": "lane1",
    "u_cg_newton.u_cell": "newton",
    "u_cg_formatter.u_cell": "formatter",
}
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
SRAM_PREFIX = "RM_IHPSG13_1P_"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def is_output(master, pin):
    if master.startswith(SRAM_PREFIX):
        return pin == "A_DOUT"
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "SO")


def read_netlist(path):
    """Instances with master and pin nets, drivers and loads of each net."""
    text = open(path).read()
    text = text[text.index(");") + 2:]
    instances = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        pins = {}
        for pin, net in PIN.findall(body + " "):
            nets = [clean(part) for part in net.strip("{} \n").split(",")] if net.strip().startswith("{") else [clean(net)]
            pins[pin] = [n for n in nets if n and not n.startswith("1'b")]
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if is_output(master, pin):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not instances:
        sys.exit(f"{path}: no instances read")
    return instances, driver, loads


def read_locations(path):
    """Placed location of each component (um) from the DEF."""
    locations = {}
    units = 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, _master, x, y in component.findall(section):
        locations[clean(name.replace("\\", ""))] = (int(x) / units, int(y) / units)
    return locations


def unit_of_name(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    if SRAM_PREFIX and re.match(r"(g_lane1\.)?u_(ivb|mtx_bank|lgt_bank|scr_bank|obuf_|ucode)", name):
        return "memories"
    return None


def clock_network(instances, driver, loads, root_net):
    """Walk a clock from its port: buffers by gate depth, gates, and the sinks behind each."""
    level = {}
    gate_depth = {}
    owner = {}
    sinks = []
    parent = {}
    stack = [(root_net, 0, None)]
    seen = set()
    while stack:
        net, depth, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net, (None,))[0]
        for name, pin in loads.get(net, []):
            parent[(name, pin)] = source
            master, pins = instances[name]
            if master in GATE_CELLS and pin == "CLK":
                gate_depth[name] = depth
                owner[name] = gate
                stack.append((pins["GCLK"][0], depth + 1, name))
            elif re.match(r"sg13g2_(buf|inv)_\d+$", master) and pin == "A":
                level[name] = depth
                owner[name] = gate
                out = pins.get("X", pins.get("Y"))
                stack.append((out[0], depth, gate))
            else:
                sinks.append((name, pin, depth, gate))
    return level, gate_depth, owner, sinks, parent


def assign_units(instances, driver, gate_depth, gate_owner, buffer_owner, sinks):
    """Unit of every instance: by name, else the nearest named load, else the nearest named driver."""
    unit = {}
    for name in instances:
        unit[name] = unit_of_name(name)
    for gate, name in ROOT_GATES.items():
        if gate in instances:
            unit[gate] = name

    # inferred gates and clock buffers take the unit of their sinks
    sink_units = collections.defaultdict(collections.Counter)
    for name, _pin, _depth, gate in sinks:
        if gate and unit.get(name):
            sink_units[gate][unit[name]] += 1
    for gate in gate_depth:
        if unit[gate] is None and sink_units[gate]:
            unit[gate] = sink_units[gate].most_common(1)[0][0]
    changed = True
    while changed:
        changed = False
        for gate in gate_depth:
            parent = gate_owner.get(gate)
            if parent and unit[parent] is None and unit[gate]:
                unit[parent] = unit[gate]
                changed = True
    for name, gate in buffer_owner.items():
        if unit[name] is None:
            unit[name] = unit[gate] if gate else "clock root"

    # logic takes the unit of the register or macro that it feeds
    queue = collections.deque(name for name in instances if unit[name])
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        for pin, nets in pins.items():
            if is_output(master, pin):
                continue
            for net in nets:
                source = driver.get(net)
                if source and unit[source[0]] is None:
                    unit[source[0]] = unit[name]
                    queue.append(source[0])

    # what is left drives only ports or ties: take the unit of a load
    for name in instances:
        if unit[name] is None:
            unit[name] = "clock root" if name.startswith("core_clk") else "resets"
    return unit


def read_power(path):
    """Instance power from the timer's JSON, whose names escape brackets."""
    text = open(path).read().replace("\\[", "[").replace("\\]", "]")
    return json.loads(text)


def table(rows, header):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_table(result, path):
    """Tables by kind and by unit for the three runs, the trunk and the free sinks."""
    runs = result["runs"]
    header = ["Kind"] + [f"{run} (mW)" for run in RUNS]
    rows = [[kind] + [f"{runs[run]['by_kind'].get(kind, 0.0):.3f}" for run in RUNS] for kind in KINDS]
    rows.append(["total"] + [f"{sum(runs[run]['by_kind'].values()):.3f}" for run in RUNS])
    text = table(rows, header) + "\n"
    header = ["Unit"] + [f"{run} (mW)" for run in RUNS]
    rows = [[unit] + [f"{runs[run]['by_unit'].get(unit, 0.0):.3f}" for run in RUNS] for unit in UNITS]
    text += table(rows, header) + "\n"
    trunk = result["trunk"]
    cells = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(trunk["buffers"].items()))
    text += (f"Trunk above the root gates: {sum(trunk['buffers'].values())} cells ({cells}), "
             f"{trunk['buffers_mw']:.3f} mW in idle; {trunk['to_root_gates']} lead to a root gate "
             f"({trunk['to_root_gates_mw']:.3f} mW) and {trunk['free_sinks_only']} serve only free sinks "
             f"({trunk['free_sinks_only_mw']:.3f} mW). Other trunk sinks: {trunk['leaf_gates_on_trunk']} leaf gates, "
             + ", ".join(f"{count} {kind}" for kind, count in sorted(trunk["sinks"].items())) + ".\n\n")
    groups = collections.defaultdict(list)
    for sink in result["ungated"]:
        base = re.sub(r"\[\d+\]", "", sink["name"])
        base = re.sub(r"\$.*", "", base)
        base = re.sub(r"^(g_lane1\.)?u_(ivb|mtx_bank|lgt_bank|scr_bank|obuf_|ucode)\w*\.(g_\w+\.)?", "(each SRAM wrapper).", base)
        groups[(sink["unit"], base)].append(sink)
    rows = []
    for (unit, base), members in sorted(groups.items()):
        points = [member["location"] for member in members if member["location"]]
        where = "-"
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            where = f"x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}"
        rows.append([f"``{base}``", unit, str(len(members)), where])
    text += table(rows, ["Free sink of core_clk", "Unit", "Pins", "Placed at (um)"])
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--folder", required=True, help="folder with RUN.power.instances.json of each run")
    parser.add_argument("--cycles", required=True, help="folder with RUN.activity.json of each run")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    instances, driver, loads = read_netlist(args.netlist)
    locations = read_locations(args.def_file)
    level, gate_depth, owner, sinks, parent = clock_network(instances, driver, loads, "core_clk")
    fabric_level, fabric_gates, fabric_owner, fabric_sinks, _ = clock_network(instances, driver, loads, "fabric_clk")
    missing = [gate for gate in ROOT_GATES if gate not in gate_depth]
    if missing:
        sys.exit(f"root gates not found on core_clk: {missing}")
    if not level:
        sys.exit("no clock buffer found on core_clk")
    unit = assign_units(instances, driver, {**gate_depth, **fabric_gates}, {**owner, **fabric_owner},
                        {**{n: owner[n] for n in level}, **{n: fabric_owner[n] for n in fabric_level}},
                        sinks + fabric_sinks)

    # kinds
    kind = {}
    for name, (master, _pins) in instances.items():
        if master.startswith(SRAM_PREFIX):
            kind[name] = "SRAM"
        elif master.startswith("sg13g2_decap_") or master.startswith("sg13g2_fill_"):
            kind[name] = "decap"
        elif name.startswith("spare_"):
            kind[name] = "spare cells"
        elif master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dfr") or master.startswith("sg13g2_dll"):
            kind[name] = "flops"
        else:
            kind[name] = "other logic"
    for clock_level, clock_gates in ((level, gate_depth), (fabric_level, fabric_gates)):
        for name, depth in clock_gates.items():
            kind[name] = "root gates" if name in ROOT_GATES else "leaf gates"
        for name, depth in clock_level.items():
            gate = owner.get(name, fabric_owner.get(name))
            if gate is None and clock_level is fabric_level:
                kind[name] = "fabric clock tree"
            elif gate is None:
                kind[name] = "trunk above root gates"
            elif gate in ROOT_GATES:
                kind[name] = "trees below root gates"
            else:
                kind[name] = "trees below leaf gates"

    # ungated sinks on core_clk
    ungated = [(name, pin) for name, pin, depth, gate in sinks if gate is None]
    trunk_sinks = collections.Counter()
    for name, pin in ungated:
        master = instances[name][0]
        trunk_sinks["SRAM clock pins" if master.startswith(SRAM_PREFIX) else "flops"] += 1
    leaf_on_trunk = [name for name, depth in gate_depth.items() if depth == 0 and name not in ROOT_GATES]

    result = {"runs": {}, "ungated": [], "trunk": {}}
    idle_power = read_power(f"{args.folder}/idle.power.instances.json")
    idle_macro = {entry["name"]: (entry["internal"] + entry["switching"]) * 1e3 for entry in idle_power
                  if kind.get(entry["name"]) == "SRAM"}
    for run in RUNS:
        power = {entry["name"]: entry for entry in read_power(f"{args.folder}/{run}.power.instances.json")}
        activity = json.load(open(f"{args.cycles}/{run}.activity.json"))
        cycles = activity["cycles"]
        absent = [name for name in instances if name not in power]
        if absent:
            sys.exit(f"{run}: {len(absent)} instances without power, such as {absent[:3]}")
        by_kind = collections.Counter()
        by_unit = collections.Counter()
        by_both = collections.defaultdict(collections.Counter)
        for name, entry in power.items():
            if name not in instances:
                sys.exit(f"{run}: power for unknown instance {name}")
            figure = entry["total"] * 1e3
            this_kind = kind[name]
            if this_kind == "SRAM":
                # A_CLK with the macro off costs each cycle what the idle run
                # shows, as nothing else of a macro toggles there
                macro = activity["macros"][name]
                off_share = 1.0 - macro["enable_cycles"] / macro["clock_rises"]
                clock_mw = min(figure, idle_macro[name] * off_share)
                by_kind["SRAM clock pins"] += clock_mw
                by_unit[unit[name]] += clock_mw
                by_both[unit[name]]["SRAM clock pins"] += clock_mw
                figure -= clock_mw
                this_kind = "SRAM access"
            owner_unit = "spares and decap" if this_kind in ("spare cells", "decap") else unit[name]
            by_kind[this_kind] += figure
            by_unit[owner_unit] += figure
            by_both[owner_unit][this_kind] += figure
        result["runs"][run] = {
            "cycles": cycles,
            "by_kind": dict(by_kind),
            "by_unit": dict(by_unit),
            "by_unit_kind": {u: dict(c) for u, c in by_both.items()},
        }
    # trunk buffers that lead to no root gate serve only the free sinks
    serves_root = set()
    for gate in ROOT_GATES:
        node = parent.get((gate, "CLK"))
        while node is not None and node not in serves_root:
            serves_root.add(node)
            master, pins = instances[node]
            node = parent.get((node, "A"))
    trunk_buffers = [name for name in level if owner[name] is None]
    free_only = [name for name in trunk_buffers if name not in serves_root]
    idle = {entry["name"]: entry["total"] * 1e3 for entry in idle_power}
    result["trunk"] = {
        "buffers": dict(collections.Counter(instances[name][0] for name in trunk_buffers)),
        "buffers_mw": sum(idle[name] for name in trunk_buffers),
        "to_root_gates": len(trunk_buffers) - len(free_only),
        "to_root_gates_mw": sum(idle[name] for name in trunk_buffers if name in serves_root),
        "free_sinks_only": len(free_only),
        "free_sinks_only_mw": sum(idle[name] for name in free_only),
        "leaf_gates_on_trunk": len(leaf_on_trunk),
        "sinks": dict(trunk_sinks),
    }
    for name, pin in sorted(ungated):
        result["ungated"].append({"name": name, "pin": pin, "master": instances[name][0],
                                  "unit": unit[name], "location": locations.get(name)})
    write_table(result, args.table)
    json.dump(result, open(args.json, "w"), indent=1, default=dict)


if __name__ == "__main__":
    main()
