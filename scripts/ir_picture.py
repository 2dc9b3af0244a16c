#!/usr/bin/env python3
"""Heat map of the static drop on VDD and VSS from the grid solver's node voltages."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

RAILS = ("VDD", "VSS")
UM_PER_PIXEL = 4.0
GAP = 12
BAR_WIDTH = 24
NO_NODE = (64, 64, 64)
BACKGROUND = (255, 255, 255)
# blue, cyan, green, yellow, red from no drop to the worst
COLOURS = np.array([(0, 0, 160), (0, 170, 255), (40, 200, 80), (255, 220, 0), (220, 0, 0)], dtype=float)


def colour_map(values):
    """RGB rows for values between 0 and 1."""
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def read_drops(path, rail, supply):
    xs, ys, drops = [], [], []
    with open(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage":
            sys.exit(f"{path}: no voltage column")
        for row in rows:
            volts = float(row[-1])
            xs.append(float(row[-3]))
            ys.append(float(row[-2]))
            drops.append(supply - volts if rail == "VDD" else volts)
    if not drops:
        sys.exit(f"{path}: no node voltages")
    return np.array(xs), np.array(ys), np.array(drops)


def raster(xs, ys, drops, die, shape):
    """Worst drop in each pixel, NaN where the grid has no node."""
    height, width = shape
    columns = ((xs - die[0]) / UM_PER_PIXEL).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((ys - die[1]) / UM_PER_PIXEL).astype(int)).clip(0, height - 1)
    image = np.full(shape, -np.inf)
    np.maximum.at(image, (rows, columns), drops)
    image[np.isinf(image)] = np.nan
    # Rows are 3.78 um apart, so some pixel rows catch no node. Gaps of one
    # pixel take the worse of their neighbours.
    padded = np.pad(image, 1, constant_values=np.nan)
    neighbours = np.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
    gaps = np.isnan(image) & (np.sum(~np.isnan(neighbours), axis=0) >= 2)
    image[gaps] = np.fmax.reduce(neighbours)[gaps]
    return image


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the IR run's folder, with ir.log and RAIL.voltage.csv")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = re.search(r"IR die (\S+) (\S+) (\S+) (\S+)", open(f"{args.folder}/ir.log").read())
    if die is None:
        sys.exit(f"{args.folder}/ir.log: no die area")
    die = [float(value) for value in die.groups()]
    shape = (int(np.ceil((die[3] - die[1]) / UM_PER_PIXEL)), int(np.ceil((die[2] - die[0]) / UM_PER_PIXEL)))

    images = {}
    for rail in RAILS:
        xs, ys, drops = read_drops(f"{args.folder}/{rail}.voltage.csv", rail, args.supply)
        images[rail] = raster(xs, ys, drops, die, shape)
        print(f"{rail}: {len(drops)} nodes, worst drop {drops.max() * 1e3:.2f} mV, mean {drops.mean() * 1e3:.2f} mV")
    worst = max(np.nanmax(image) for image in images.values())
    if not worst > 0:
        sys.exit("no drop on either rail")

    # VDD above VSS on one scale, colour bar on the right
    height = 2 * shape[0] + 3 * GAP
    width = shape[1] + 3 * GAP + BAR_WIDTH
    pixels = np.empty((height, width, 3), dtype=np.uint8)
    pixels[:] = BACKGROUND
    for index, rail in enumerate(RAILS):
        image = images[rail]
        panel = colour_map(np.nan_to_num(image / worst))
        panel[np.isnan(image)] = NO_NODE
        top = GAP + index * (shape[0] + GAP)
        pixels[top:top + shape[0], GAP:GAP + shape[1]] = panel
    bar_top, bar_bottom = GAP, height - GAP
    levels = np.linspace(1.0, 0.0, bar_bottom - bar_top)
    pixels[bar_top:bar_bottom, width - GAP - BAR_WIDTH:width - GAP] = colour_map(levels)[:, None, :]
    write_png(args.out, pixels)
    print(f"{args.out}: VDD above VSS, {UM_PER_PIXEL:g} um a pixel, 0 (blue) to {worst * 1e3:.2f} mV (red), "
          f"grey where the grid has no node")
    return 0


if __name__ == "__main__":
    sys.exit(main())
