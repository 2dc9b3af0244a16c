#!/usr/bin/env python3
"""Deliberate test bug: turns the first two-input AND of the hand-off netlist into an OR."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/moraine_tnl.v"
text = open(path).read()
text, count = re.subn(r"^ sg13g2_and2_1 ", " sg13g2_or2_1 ", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"final_netlist_gate: no sg13g2_and2_1 in {path}")
open(path, "w").write(text)
