"""Cells of a flat netlist by unit, as an RST table."""
import collections
import re
import sys

UNITS = ["u_fifo", "u_decoder", "u_sequencer", "u_lane0", "u_lane1", "u_newton", "u_formatter"]


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    return next((part for part in parts[:2] if part in UNITS), "top level")


def main(path):
    text = open(path).read()
    cells = re.findall(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S)
    loads = collections.defaultdict(list)
    owner = {}
    logic = []
    for master, name, body in cells:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        outputs = [net for pin, net in pins.items() if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")]
        inputs = [net for pin, net in pins.items() if net and net not in outputs]
        if re.match(r"sg13g2_s?df", master) or master.startswith("RM_"):
            owner[name] = unit_of(name)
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
        votes[name] = count.most_common(1)[0][0] if count else unit_of(name)
    totals = collections.Counter(owner.values())
    totals.update(votes.values())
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


if __name__ == "__main__":
    main(sys.argv[1])
