#!/usr/bin/env python3
"""Copy of a flat Verilog netlist with some ports of its top turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    for port in args.ports:
        # the header's list of names
        header, count = re.subn(r"\n\s*" + re.escape(port) + r",", "", header, count=1)
        if count == 0:
            header, count = re.subn(r",\s*" + re.escape(port) + r"\s*$", "", header, count=1)
        if count == 0:
            sys.exit(f"drop_ports: port {port} is not in the header of {args.netlist}")

        # the declaration becomes a wire
        body, count = re.subn(r"^(\s*)(input|output|inout)(\s+(\[\d+:\d+\]\s+)?)" + re.escape(port) + r";",
                              r"\1wire\3" + port + ";", body, count=1, flags=re.M)
        if count == 0:
            sys.exit(f"drop_ports: no declaration of port {port} in {args.netlist}")

    with open(args.output, "w") as stream:
        stream.write(header + body)


if __name__ == "__main__":
    main()
