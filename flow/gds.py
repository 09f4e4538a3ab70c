"""Layout stream of a routed level: its DEF with the cells' own layouts, merged by KLayout."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--libraries", nargs="+", required=True, help="GDS files of the cells and partitions")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    technology = db.Technology()
    technology.load(options.layer_map)
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in options.lefs]
    config.read_lef_with_def = False
    config.dbu = 0.00025

    # the cells come from their libraries; a master found in none is drawn from its LEF
    libraries = []
    for path in options.libraries:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    load.lefdef_config = config

    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(options.def_path, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"no cell {options.top} in {options.def_path}")

    # memories have no layout in the kit, so they stay empty cells and are checked by their pins;
    # the reader draws the DEF's vias as cells of its own, named VIA_
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        name = cell.name.split("$")[0]
        if name in options.black_boxes:
            cell.clear()
        elif not name.startswith("VIA_") and not any(library.has_cell(name) for library in libraries):
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(set(missing))[:10])}")

    # a single top cell, as the checks read the stream from it
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(options.out, save)
    print(f"{options.out}: {top.name}, {len(list(top.each_inst()))} instances, {layout.cells()} cells")


if __name__ == "__main__":
    main()
