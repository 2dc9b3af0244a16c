#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs, rewritten only when a digest changes."""
import argparse
import hashlib
import os
import re
import sys

# flow/config.mk is split by these headings, in flow order
STAGES = ["floorplan", "placement", "clock tree", "global routing", "detailed routing", "eco", "finishing"]


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def config_section(path, stage):
    """Lines of the config under the stage's heading; lines above the first heading count for the first stage."""
    current = STAGES[0]
    lines = []
    for line in open(path):
        heading = re.fullmatch(r"#\s*(.*?)\s*", line.rstrip("\n"))
        if heading and heading.group(1) in STAGES:
            current = heading.group(1)
        elif current == stage:
            lines.append(line)
    return "".join(lines).encode()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a string that counts as an input, such as a tool version")
    parser.add_argument("--config", nargs=2, metavar=("FILE", "STAGE"), help="the stage's section of the flow config")
    args = parser.parse_intermixed_args()

    entries = []
    for text in args.text:
        entries.append((digest(text.encode()), f"text:{text}"))
    if args.config:
        path, stage = args.config
        if stage not in STAGES:
            parser.error(f"unknown stage {stage!r}")
        entries.append((digest(config_section(path, stage)), f"{path}#{stage}"))
    for path in args.inputs:
        entries.append((file_digest(path), path))
    content = "".join(f"{value}  {name}\n" for value, name in entries)

    old = open(args.stamp).read() if os.path.exists(args.stamp) else None
    if content == old:
        return 0
    previous = {}
    for line in (old or "").splitlines():
        value, _, name = line.partition("  ")
        previous[name] = value
    changed = [name for value, name in entries if previous.get(name) != value]
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as stream:
        stream.write(content)
    os.replace(args.stamp + ".tmp", args.stamp)
    shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
    print(f"{os.path.basename(args.stamp)}: {shown or 'inputs removed'} changed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"stamp: {error}", file=sys.stderr)
        sys.exit(1)
