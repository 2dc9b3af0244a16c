#!/usr/bin/env python3
"""Deliberate bench-log bug: the first range of core resets starts at 7 fabric cycles."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/fast/seed1.test=reset_core.log"
text = open(path).read()
text, count = re.subn(r"^(tnl_tb: recovery after core resets \(\d+\): )\d+ to", r"\g<1>7 to", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"recovery_core_early: no range of core resets in {path}")
open(path, "w").write(text)
