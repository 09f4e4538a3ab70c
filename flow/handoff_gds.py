"""Unit stream check: every partition master in the unit's GDS equals the partition's own stream."""

import argparse
import shutil
import sys
from collections import Counter

import klayout.db as db


def signature(layout, cell):
    """Outline of each layer over the whole hierarchy, the cell's own shapes per layer, and its child instances."""
    layers = {}
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        box = cell.bbox_per_layer(index)
        if not box.empty():
            layers[key] = (box.left, box.bottom, box.right, box.top)
        count = cell.shapes(index).size()
        if count:
            shapes[key] = count
    children = Counter(instance.cell.name.split("$")[0] for instance in cell.each_inst())
    return layers, shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True, help="MASTER=GDS of each partition")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    unit = db.Layout()
    unit.read(options.unit)
    top = unit.cell(options.top)
    if top is None or len(unit.top_cells()) != 1:
        print(f"FAIL {options.unit}: top cells {[cell.name for cell in unit.top_cells()]}, expected {options.top} alone")
        return 1
    placed = Counter(instance.cell.name for instance in top.each_inst())

    faults = []
    for pair in options.partitions:
        master, path = pair.split("=")
        own = db.Layout()
        own.read(path)
        source = own.cell(master)
        copy = unit.cell(master)
        if source is None or copy is None:
            faults.append(f"{master}: no cell of that name in {path if source is None else options.unit}")
            continue
        if abs(own.dbu - unit.dbu) > 1e-12:
            faults.append(f"{master}: database unit {own.dbu} in {path}, {unit.dbu} in the unit")
            continue
        expected = signature(own, source)
        found = signature(unit, copy)
        differences = 0
        for title, first, second in zip(("layer outlines", "own shapes", "child instances"), expected, found):
            if first != second:
                differing = sorted(key for key in set(first) | set(second) if first.get(key) != second.get(key))
                faults.append(f"{master}: {title} differ from {path} in {len(differing)} entries, first {differing[:3]}")
                differences += 1
        if not placed[master]:
            faults.append(f"{master}: no instance in {options.top}")
        elif not differences:
            print(f"{master}: {placed[master]} instances in {options.top}, {sum(expected[2].values())} child "
                  f"instances and {len(expected[0])} layers, as in {path}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {options.unit} does not hold the partitions' current streams")
        return 1
    shutil.copyfile(options.unit, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
