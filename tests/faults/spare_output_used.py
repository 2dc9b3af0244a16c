#!/usr/bin/env python3
"""Deliberate layout bug: connects the output of the first spare inverter to a signal net."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/moraine_tnl.final.def"
text = open(path).read()
spare = re.search(r"^\s*- (spare_\d+_\d+) sg13g2_inv_1 ", text, re.M)
nets = text.find("\nNETS ")
victim = re.compile(r"^(\s*- \S+)(?= \( (?!PIN|spare_)\S+ \S+ \))", re.M).search(text, nets) if nets >= 0 else None
if not spare or not victim:
    sys.exit(f"spare_output_used: no spare inverter or signal net in {path}")
text = text[:victim.end(1)] + f" ( {spare.group(1)} Y )" + text[victim.end(1):]
open(path, "w").write(text)
print(f"spare_output_used: {spare.group(1)}/Y onto {victim.group(1).split()[-1]}")
