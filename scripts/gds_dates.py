#!/usr/bin/env python3
"""Copies a GDS with every library and structure date set to zero, so that a rebuild is byte for byte the same."""
import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    data = bytearray(open(args.source, "rb").read())
    position = 0
    dated = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: bad record of length {length} at byte {position} of {args.source}")
        if kind in DATED:
            if length != 28:
                sys.exit(f"gds_dates: {DATED[kind]} of length {length} at byte {position} of {args.source}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == 0x0400:
            ended = True
            break
    if not ended or not dated:
        sys.exit(f"gds_dates: {args.source} has no library end or no dated record")
    # bytes after ENDLIB are padding
    open(args.target, "wb").write(data)
    print(f"gds_dates: {dated} dates cleared in {args.target}")


if __name__ == "__main__":
    main()
