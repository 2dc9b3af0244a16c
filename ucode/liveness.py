#!/usr/bin/env python3
"""Live registers of the resident programs, over every path the light loop can take."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.isa import DEST, MODES, OP_VMAC, SRC_A, SRC_B, Lane, decode, entry_address  # noqa: E402
from ucode import asm  # noqa: E402


class Walker(Lane):
    """Follows the program flow alone. No branch depends on a computed value,
    so the path is that of the real program."""

    def vmac(self, f, ctx, staging):
        pass


def results(word):
    """(registers read, register written or None) for each result, in order."""
    f = decode(word)
    if f["op"] != OP_VMAC:
        return []
    dest = DEST[f["dtype"]]
    writes = dest == "NEWTON" or (dest == "REG" and MODES[f["wbmode"]] != "NSCAN")
    out = []
    for i, terms in Lane()._terms(f):
        reads = set()
        for a, b, aone, _ in terms:
            if SRC_A[f["asrc"]] == "REG" and not aone:
                reads.add(a % 32)
            if b is not None and SRC_B[f["bsrc"]] in ("REG", "ONEREG"):
                reads.add(b % 32)
        if writes and dest == "REG" and f["acc"]:
            reads.add((f["dbase"] + i) % 32)
        out.append((reads, (f["dbase"] + i) % 32 if writes else None))
    return out


def cases():
    """(name, program, context) for every light pattern of up to eight lights.
    Only the order of directional and positional lights matters to the path."""
    yield "unlit", "unlit", {}
    for count in range(9):
        for directions in range(1 << count):
            for two_sided in (False, True):
                kinds = "".join("D" if directions >> k & 1 else "P" for k in range(count)) or "none"
                name = "lit %s%s" % (kinds, " two-sided" if two_sided else "")
                yield name, "lit", {"lighting": True, "light_en": (1 << count) - 1,
                                    "light_dir": directions, "two_sided": two_sided}
            kinds = "".join("D" if directions >> k & 1 else "P" for k in range(count)) or "none"
            context = {"lighting": True, "light_en": (1 << count) - 1, "light_dir": directions}
            yield "derived lit %s" % kinds, "derived", context
            yield "prepare %s" % kinds, "prepare", context
    yield "derived unlit", "derived", {}


def peak(space, program, context):
    """Most registers live at once, the word where that happens and the
    registers. A value is live from its write to its last read, and a value
    that is never read still takes its register when it is written."""
    trace = []
    Walker().run(space, entry_address(space, program), context, trace)
    steps = [(address, reads, write) for address, word, _ in trace for reads, write in results(word)]
    live = set()
    best = (0, None, [])
    for address, reads, write in reversed(steps):
        after = live | ({write} if write is not None else set())
        live = (live - {write}) | reads
        for registers in (after, live):
            if len(registers) > best[0]:
                best = (len(registers), address, sorted(registers))
    if live:
        raise SystemExit("%s %s reads r%s before writing it" % (program, context, sorted(live)[0]))
    return best


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--all", action="store_true", help="one line per path, not per program")
    args = parser.parse_args(argv)
    assembly = asm.build()
    names = {address: label for label, address in sorted(assembly.labels.items(), reverse=True)}
    worst = {}
    for name, program, context in cases():
        count, address, registers = peak(assembly.space, program, context)
        key = name if args.all else program
        if count > worst.get(key, (0,))[0]:
            worst[key] = (count, address, registers, name)
    for key, (count, address, registers, name) in worst.items():
        label = max((a for a in names if a <= address), default=address)
        print("%-28s %2d live at word %d (%s + %d), %s: %s" % (
            key, count, address, names.get(label, "?"), address - label, name,
            " ".join("r%d" % r for r in registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
