import argparse
import re

import klayout.db as db
import klayout.lay as lay

# layer, datatype and colour; the lower metals would hide the floorplan at this scale
LAYERS = [
    (40, 0, 0x4080c0, "M4"),
    (50, 0, 0xc08040, "M5"),
    (60, 0, 0x40a060, "M6"),
    (70, 0, 0xa040a0, "M7"),
    (80, 0, 0x808080, "M8"),
    (90, 0, 0xc0c040, "M9"),
]

# outlines and names of the partitions, on a layer that the kit does not use
OUTLINE = (1000, 0)


def read_def(def_path, masters):
    """the die area and the placed instances of the partition masters, as (name, master, x, y), in um"""
    units = 1000.0
    die = None
    placed = []
    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = db.DBox(*(int(value) / units for value in match.groups()))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(2) in masters:
                placed.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    if die is None:
        raise SystemExit(f"no DIEAREA in {def_path}")
    return die, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_path", help="placed partitions are read from it and outlined")
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--skip-layers", nargs="*", default=[], help="metal names left out of the picture")
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    view = lay.LayoutView(True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    index = view.load_layout(options.gds, False)
    layout = view.cellview(index).layout()
    top = layout.cell(options.top)
    view.cellview(index).cell = top
    view.clear_layers()

    # labels inside the cells and memory stubs would cover the picture, so only the partition names stay
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            texts = [shape for shape in cell.shapes(layer).each(db.Shapes.STexts)]
            for shape in texts:
                cell.shapes(layer).erase(shape)
    for number, datatype, colour, name in LAYERS:
        if name in options.skip_layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)

    # partition outlines, sized from each master's own cell in the stream
    if options.def_path:
        die, placed = read_def(options.def_path, options.partitions)
        if len(placed) == 0 and options.partitions:
            raise SystemExit(f"no instance of {', '.join(options.partitions)} in {options.def_path}")
        outline = layout.layer(*OUTLINE)
        for name, master, x, y in placed:
            box = layout.cell(master).dbbox()
            frame = db.DBox(x, y, x + box.width(), y + box.height())
            top.shapes(outline).insert(db.DPath([frame.p1, db.DPoint(frame.left, frame.top), frame.p2,
                                                  db.DPoint(frame.right, frame.bottom), frame.p1], 1.2))
            text = db.DText(name, db.DTrans(db.DVector(x + box.width() / 2, y + box.height() / 2)))
            text.size = 7.0
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(outline).insert(text)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{OUTLINE[0]}/{OUTLINE[1]}@{index + 1}"
        properties.name = "partitions"
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    box = die if options.def_path else top.dbbox()
    view.zoom_box(box)
    height = int(options.width * box.height() / box.width())
    view.save_image(options.png, options.width, max(height, 200))


if __name__ == "__main__":
    main()
