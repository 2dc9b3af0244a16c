#!/usr/bin/env python3
"""Planted fault, a deliberate test bug: drops the first spare from the metal change's list of used spares."""
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "build/eco/flow/moraine_tnl.used_spares.csv"
target = sys.argv[2] if len(sys.argv) > 2 else source
lines = open(source).read().splitlines(keepends=True)
if len(lines) < 2 or not lines[0].startswith("instance,cell,island,pins"):
    sys.exit(f"used_spare_left_off: no used spare listed in {source}")
open(target, "w").write("".join(lines[:1] + lines[2:]))
print(f"used_spare_left_off: {lines[1].split(',')[0]} left off {target}")
