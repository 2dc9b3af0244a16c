#!/usr/bin/env python3
"""Fails when the GDS has any shape on TopMetal2."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAME = "TopMetal2"


def kit_layer(properties, name):
    """GDS layer number of NAME, from the kit's KLayout layer properties."""
    numbers = set()
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.split(".")[0] == name and "/" in source:
            numbers.add(int(source.split("/")[0].split("@")[0]))
    if len(numbers) != 1:
        sys.exit(f"{properties}: {name} maps to layers {sorted(numbers)}, expected one")
    return numbers.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    number = kit_layer(args.properties, LAYER_NAME)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]

    # every datatype of the layer, counted in each cell and through the hierarchy
    cells = {}
    placed = 0
    for info in layout.layer_infos():
        if info.layer != number:
            continue
        index = layout.layer(info)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                cells[cell.name] = cells.get(cell.name, 0) + count
        placed += sum(1 for _ in top.begin_shapes_rec(index).each())

    print(f"{args.gds}: top cell {top.name}, {layout.cells()} cells")
    print(f"{LAYER_NAME} (GDS layer {number}): {sum(cells.values())} shapes in {len(cells)} cells, "
          f"{placed} placed in {top.name}")
    for name, count in sorted(cells.items(), key=lambda item: -item[1])[:10]:
        print(f"  {name}: {count}")
    if cells or placed:
        print(f"FAIL: shapes on {LAYER_NAME}")
        return 1
    print(f"PASS: no shape on {LAYER_NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
