#!/usr/bin/env python3
"""Share of flops behind a clock gate, and the root gate of each unit, in a netlist."""

import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FORBIDDEN_GATE = "sg13g2_lgcp_1"
ROOT_GATES = ["u_cg_decoder", "u_cg_sequencer", "u_cg_lane0", "g_lane1.u_cg_lane1",
              "u_cg_newton", "u_cg_formatter"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name.lstrip("\\"), dict(PIN.findall(pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-share", type=float, default=92.0)
    args = parser.parse_args()

    flops = []
    gated_nets = set()
    buffers = {}
    gates = {}
    failures = []
    for cell, name, pins in read_instances(args.netlist):
        if cell == GATE_CELL:
            gated_nets.add(pins.get("GCLK"))
            gates[name] = pins
        elif cell.startswith(FORBIDDEN_GATE):
            failures.append(f"{name} uses {cell}, which has no test enable")
        elif re.match(r"sg13g2_(s?df|sdf)\w*", cell) and "CLK" in pins:
            flops.append((name, pins["CLK"]))
        elif re.match(r"sg13g2_(buf|clkbuf|dlygate)\w*", cell) and "A" in pins:
            buffers[pins.get("X")] = pins["A"]

    def behind_gate(net):
        seen = set()
        while net is not None and net not in seen:
            if net in gated_nets:
                return True
            seen.add(net)
            net = buffers.get(net)
        return False

    if not flops:
        print(f"FAIL  no flops found in {args.netlist}")
        return 1

    gated = sum(1 for _, net in flops if behind_gate(net))
    share = 100.0 * gated / len(flops)
    verdict = "PASS" if share >= args.min_share else "FAIL"
    if verdict == "FAIL":
        failures.append("gated share below the bar")
    print(f"{verdict}  gated flops: {gated} of {len(flops)}, {share:.1f}% (at least {args.min_share}%)")

    for root in ROOT_GATES:
        cell_name = f"{root}.u_cell"
        if cell_name in gates:
            print(f"PASS  root gate {root}: present")
        else:
            print(f"FAIL  root gate {root}: missing")
            failures.append(f"root gate {root} missing")

    for line in failures:
        print(f"FAIL  {line}")
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
