#!/usr/bin/env python3
"""Bad copies of a routed netlist, to see the netlist checks fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def instance_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"mutate: no instance {name}")
    return start, text.index(";", start)


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({value})", statement, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"mutate: {name} has no pin {pin}")
    old = re.search(r"\." + pin + r"\((.*?)\)", statement, re.S).group(1)
    return text[:start] + changed + text[end:], old.strip()


def reference(net, ports):
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(\[\d+\])?", net)
    if match and (not match.group(2) or match.group(1) in ports):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("kind", choices=["swap-scan", "tie-scan-enable", "drop-reset"])
    parser.add_argument("--flop", help="flop instance for tie-scan-enable and drop-reset")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.kind == "drop-reset":
        text, old = set_pin(text, args.flop, "RESET_B", "1'b1")
        note = f"{args.flop}: RESET_B {old} -> 1'b1"
    else:
        outputs, sequential = scan_shift.read_cell_models(args.cell_models)
        ports, instances = scan_shift.read_netlist(args.netlist)
        flops, chains, problems, _ = scan_shift.trace_chains(instances, outputs, sequential, 8)
        if problems:
            sys.exit("mutate: " + "; ".join(problems))
        if args.kind == "tie-scan-enable":
            name = args.flop or chains[3]["members"][400]
            text, old = set_pin(text, name, "SCE", "1'b0")
            note = f"{name}: SCE {old} -> 1'b0"
        else:
            # scan inputs of chain 2, place 500, and chain 5, place 300
            first = chains[2]["members"][500]
            second = chains[5]["members"][300]
            first_net = flops[first]["SCD"][0]
            second_net = flops[second]["SCD"][0]
            text, _ = set_pin(text, first, "SCD", reference(second_net, ports))
            text, _ = set_pin(text, second, "SCD", reference(first_net, ports))
            note = f"SCD of {first} ({first_net}) and {second} ({second_net}) swapped"
    with open(args.out, "w") as out:
        out.write(f"// Bad copy written by tests/netlist/mutate.py: {note}\n")
        out.write(text)
    print(note)


if __name__ == "__main__":
    main()
