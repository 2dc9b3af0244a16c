#!/usr/bin/env python3
"""Draws a metal change's nets and used spares over the layout picture of its DEF."""
import argparse
import re
import subprocess
import sys

# wire colours by layer
COLOURS = {"Metal1": "#808080", "Metal2": "#0050ff", "Metal3": "#e00000", "Metal4": "#00a000", "Metal5": "#c000c0"}


def read_def(path, nets):
    """Die box, and the wire segments of the named nets by layer, in microns."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text,
                                                       re.M).groups()]
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.S | re.M):
        if match.group(1) not in nets:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]*\))+)", match.group(2)):
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    segments.append((layer, last, (x, y)))
                last = (x, y)
    return die, segments


def read_used(path):
    used = []
    for line in open(path).read().splitlines()[1:]:
        used.append(line.split(",")[0])
    return used


def placements(path, names):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text, re.M):
        if name in names:
            found[name] = (float(x) / units, float(y) / units)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("picture", help="the layout picture of the DEF, 2 um a pixel")
    parser.add_argument("--nets", required=True, help="file with the names of the change's nets")
    parser.add_argument("--used", required=True, help="list of used spares")
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    nets = set(open(args.nets).read().split())
    die, segments = read_def(args.def_file, nets)
    cells = placements(args.def_file, set(read_used(args.used)))
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())

    # The picture centres the die with the same margin on every side.
    scale = 1.0 / args.um_per_pixel
    left = (width - (die[2] - die[0]) * scale) / 2
    top = (height - (die[3] - die[1]) * scale) / 2

    def pixel(point):
        return left + (point[0] - die[0]) * scale, top + (die[3] - point[1]) * scale

    commands = ["fill none", "stroke-width 3"]
    for layer, start, end in segments:
        (x0, y0), (x1, y1) = pixel(start), pixel(end)
        commands.append(f"stroke '{COLOURS.get(layer, '#000000')}' line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    commands += ["stroke '#000000'", "fill '#ffd000'", "stroke-width 1"]
    for x, y in cells.values():
        px, py = pixel((x, y))
        commands.append(f"rectangle {px - 4:.1f},{py - 4:.1f} {px + 4:.1f},{py + 4:.1f}")
    if not segments or len(cells) != len(read_used(args.used)):
        sys.exit(f"eco_picture: {len(segments)} wire segments and {len(cells)} placed spares found")
    # the layout faded, so that the change stands out
    subprocess.run(["convert", args.picture, "-fill", "white", "-colorize", "70%", "-draw", " ".join(commands), args.out],
                   check=True)
    print(f"eco_picture: {len(segments)} wire segments of {len(nets)} nets and {len(cells)} spares drawn")


if __name__ == "__main__":
    main()
