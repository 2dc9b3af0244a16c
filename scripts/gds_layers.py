#!/usr/bin/env python3
"""Compares two GDS files layer by layer and fails when a layer outside the metal stack differs."""

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers a metal release may change by default (TopMetal1, TopVia1 and above stay frozen)
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
LISTED_INSTANCES = 5


class CompareError(Exception):
    pass


def kit_layers(properties):
    """Names by (layer, datatype) and base names by layer number, from the kit's layer properties."""
    if not os.path.isfile(properties):
        raise CompareError(f"layer properties {properties} not found")
    try:
        root = ElementTree.parse(properties).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"{properties}: {error}")
    names = {}
    bases = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        names[(layer, datatype)] = name
        bases.setdefault(layer, name.split(".")[0])
    if not names:
        raise CompareError(f"{properties}: no layer/datatype entries")
    return names, bases


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_polygon():
        return ("polygon", shape.polygon)
    raise CompareError(f"unsupported shape {shape}")


class Release:
    """One GDS file, read down from the top cell."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        if not os.path.isfile(path):
            raise CompareError(f"{path} not found")
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"{path}: {error}")
        top = self.layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path}: no cell {top_name}")
        self.top = top_name
        self.others = sorted(cell.name for cell in self.layout.top_cells() if cell.name != top_name)

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if (info.layer, info.datatype) in self.layers:
                raise CompareError(f"{path}: layer {info.layer}/{info.datatype} read twice")
            self.layers[(info.layer, info.datatype)] = index

        # hierarchy below the top cell
        below = set(top.called_cells()) | {top.cell_index()}
        names = {index: self.layout.cell(index).name for index in below}
        self.order = [names[index] for index in self.layout.each_cell_top_down() if index in below]
        if len(set(self.order)) != len(self.order):
            raise CompareError(f"{path}: cell names are not unique")

        # instances by cell, place, orientation and array
        # Transformations are keyed as text, because hashing the klayout objects is several times slower.
        self.instances = {}
        self.children = {}
        for name in self.order:
            keys = collections.Counter()
            for instance in self.layout.cell(name).each_inst():
                array = instance.cell_inst
                trans = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
                if array.is_regular_array():
                    steps = f"{array.na}x{array.nb} step {array.a} / {array.b}"
                    keys[(names[array.cell_index], trans, steps, array.size())] += 1
                else:
                    keys[(names[array.cell_index], trans, "", 1)] += 1
            children = collections.Counter()
            for key, count in keys.items():
                children[key[0]] += count * key[-1]
            self.instances[name] = keys
            self.children[name] = children

        # flat shape counts per layer
        self.flat = {}
        for name in reversed(self.order):
            cell = self.layout.cell(name)
            counts = collections.Counter()
            for layer, index in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[layer] = size
            for child, placements in self.children[name].items():
                for layer, count in self.flat[child].items():
                    counts[layer] += placements * count
            self.flat[name] = counts

    def shapes(self, name, layer):
        tally = collections.Counter()
        index = self.layers.get(layer)
        if index is not None:
            for shape in self.layout.cell(name).shapes(index).each():
                tally[shape_key(shape)] += 1
        return tally


def describe(key, dbu):
    name, trans, steps, size = key
    text = f"{name} at {db.ICplxTrans.from_s(trans).to_s(True, dbu)} um"
    if steps:
        text += f", array {steps} dbu"
    return text


def compare(old, new):
    """Flat shapes added and removed per layer, and one line per differing cell."""
    added = collections.Counter()
    removed = collections.Counter()
    cells = []
    details = []
    layers = sorted(set(old.layers) | set(new.layers))

    # A cell inherits its weight only through instances that are the same in both files.
    # Shapes below a changed instance are counted as a whole through its flat counts.
    weight = collections.Counter({old.top: 1})
    for name in old.order:
        if not weight[name]:
            continue
        before = old.instances[name]
        after = new.instances[name]
        for key, count in (before & after).items():
            weight[key[0]] += weight[name] * count * key[-1]

        own_added = collections.Counter()
        own_removed = collections.Counter()
        for layer in layers:
            old_shapes = old.shapes(name, layer)
            new_shapes = new.shapes(name, layer)
            if old_shapes != new_shapes:
                own_added[layer] = sum((new_shapes - old_shapes).values())
                own_removed[layer] = sum((old_shapes - new_shapes).values())

        gained = after - before
        lost = before - after
        below_added = collections.Counter()
        below_removed = collections.Counter()
        for key, count in gained.items():
            for layer, shapes in new.flat[key[0]].items():
                below_added[layer] += count * key[-1] * shapes
        for key, count in lost.items():
            for layer, shapes in old.flat[key[0]].items():
                below_removed[layer] += count * key[-1] * shapes

        if not (own_added or own_removed or gained or lost):
            continue
        for layer in layers:
            added[layer] += weight[name] * (own_added[layer] + below_added[layer])
            removed[layer] += weight[name] * (own_removed[layer] + below_removed[layer])
        cells.append((name, weight[name], sum(own_added.values()), sum(own_removed.values()),
                      sum(gained.values()), sum(lost.values())))
        for key in sorted(lost)[:LISTED_INSTANCES]:
            details.append(f"  {name}: only in old: {describe(key, old.layout.dbu)}")
        for key in sorted(gained)[:LISTED_INSTANCES]:
            details.append(f"  {name}: only in new: {describe(key, new.layout.dbu)}")

    # The differences must account for the change of every flat total, else the comparison is broken.
    for layer in layers:
        change = new.flat[new.top][layer] - old.flat[old.top][layer]
        if change != added[layer] - removed[layer]:
            raise CompareError(f"layer {layer[0]}/{layer[1]}: totals change by {change}, "
                               f"differences give {added[layer] - removed[layer]}")
    return added, removed, cells, details


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(old, new, names, bases, may_change):
    lines = [f"GDS layer comparison of top cell {old.top}",
             f"old: {old.path} ({len(old.order)} cells, {sum(old.instances[old.top].values())} top instances)",
             f"new: {new.path} ({len(new.order)} cells, {sum(new.instances[new.top].values())} top instances)"]
    for release in (old, new):
        if release.others:
            lines.append(f"note: {release.path} has other top cells, not compared: {', '.join(release.others)}")
    for label, first, second in (("old", old, new), ("new", new, old)):
        alone = sorted(set(first.order) - set(second.order))
        if alone:
            shown = ", ".join(alone[:10]) + (", ..." if len(alone) > 10 else "")
            lines.append(f"cells only below the {label} top: {len(alone)} ({shown})")

    if old.layout.dbu != new.layout.dbu:
        raise CompareError(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    added, removed, cells, details = compare(old, new)

    if cells:
        lines += ["", "Differing cells:"]
        lines += table(("Cell", "Placed", "Shapes added", "Shapes removed", "Instances added", "Instances removed"),
                       cells)
        lines += details

    rows = []
    changed = []
    frozen = []
    for layer in sorted(set(old.layers) | set(new.layers)):
        if not (added[layer] or removed[layer]):
            continue
        base = bases.get(layer[0])
        name = names.get(layer, f"{base}.?" if base else "not in kit")
        metal = base in may_change
        rows.append((name, f"{layer[0]}/{layer[1]}", old.flat[old.top][layer], new.flat[new.top][layer],
                     added[layer], removed[layer], "metal" if metal else "frozen"))
        changed.append(f"{name} ({layer[0]}/{layer[1]})")
        if not metal:
            frozen.append(changed[-1])

    lines.append("")
    if rows:
        lines += table(("Layer", "GDS", "Old shapes", "New shapes", "Added", "Removed", "Rule"), rows)
        lines.append("")
    lines.append(f"layers compared: {len(set(old.layers) | set(new.layers))}, changed: {len(changed)}")
    lines.append(f"changed layers: {', '.join(changed) if changed else 'none'}")
    lines.append(f"frozen layers changed: {', '.join(frozen) if frozen else 'none'}")
    return lines, not frozen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="moraine_tnl")
    parser.add_argument("--out")
    parser.add_argument("--may-change", nargs="+", default=METAL_LAYERS, metavar="LAYER",
                        help="layers that may differ, by the kit's base name")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    start = time.time()
    lines = []
    try:
        names, bases = kit_layers(args.properties)
        old = Release(args.old, args.top)
        new = Release(args.new, args.top)
        lines, passed = report(old, new, names, bases, set(args.may_change))
        verdict = "PASS: no frozen layer differs" if passed else "FAIL: frozen layers differ"
    except CompareError as error:
        passed = False
        verdict = f"FAIL: {error}"
    except Exception as error:
        traceback.print_exc()
        passed = False
        verdict = f"FAIL: {type(error).__name__}: {error}"
    lines += [verdict, f"run time: {time.time() - start:.1f} s"]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
