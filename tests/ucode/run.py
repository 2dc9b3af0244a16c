#!/usr/bin/env python3
"""Runs the microcode tests without pytest and ends with 'N passed, N failed'."""

import importlib
import os
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

MODULES = ("test_asm", "test_isa", "test_programs", "test_schedule", "test_short_normals")


def main(argv):
    chosen = argv[1:]
    passed = failed = 0
    for name in MODULES:
        module = importlib.import_module(name)
        for test in sorted(t for t in dir(module) if t.startswith("test_")):
            if chosen and not any(c in test for c in chosen):
                continue
            start = time.time()
            try:
                getattr(module, test)()
            except Exception:
                failed += 1
                print("FAIL %s.%s" % (name, test))
                print(traceback.format_exc(limit=3))
            else:
                passed += 1
                print("ok   %s.%s (%.1f s)" % (name, test, time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
