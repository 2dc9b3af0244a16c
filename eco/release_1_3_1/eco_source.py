#!/usr/bin/env python3
"""Copy of the sources with the change's patches applied, for its own sign-off."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "tb", "model", "tests", "ucode"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", default="eco", help="folder of the patches, applied in name order")
    parser.add_argument("--out", default="build/eco/src", help="folder of the copy, relative to the project")
    arguments = parser.parse_args()

    root = Path.cwd()
    out = root / arguments.out
    patches = sorted((root / arguments.patches).glob("*.patch"))
    if not patches:
        sys.exit("no patch in %s" % arguments.patches)

    # fresh copy of the committed sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(root / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy2(root / "design.json", out / "design.json")

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=out,
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode or ".rej" in result.stdout:
            sys.exit("%s does not apply: %s" % (patch.name, result.stderr.strip()))

    # expected beats from the patched model
    subprocess.run([sys.executable, "tests/cases/gen_cases.py"], cwd=out, check=True)

    # The sign-off runs every bench from the project's root, so each path in
    # the copy's design.json names the copy.
    design = json.loads((out / "design.json").read_text())
    prefix = arguments.out.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print("eco source: %d patches into %s" % (len(patches), arguments.out))


if __name__ == "__main__":
    main()
