"""PNG picture of a placed level: instances from its DEF, drawn by KLayout as boxes coloured by kind."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

import cells

KINDS = [
    ("die", 0x000000, None),
    ("memory", 0x3060c0, ("fakeram", "fakeregfile")),
    ("partition", 0x3060c0, ("rvq_",)),
    ("flop", 0xd04030, ("SDF", "DFF")),
    ("clock gate", 0xe0a000, ("ICG",)),
    ("buffer", 0x40a040, ("BUF", "INV", "HB")),
    ("tap", 0xa0a0a0, ("TAPCELL",)),
    ("logic", 0x808080, ("",)),
    ("pin", 0xff00ff, None),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)


def kind_of(master):
    for index, (_, _, prefixes) in enumerate(KINDS):
        if prefixes and master.startswith(prefixes):
            return index
    return len(KINDS) - 2


def component_boxes(text, sizes, units, pattern):
    """Name, master and box of every component of a DEF that the pattern reads (name, master, x, y and
    orientation), in database units."""
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in pattern.findall(components):
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        yield name, master, db.Box(x, y, x + round(width * units), y + round(height * units))


def save_picture(layout, styles, png, width, height, window=None):
    """Draws layers 1, 2, ... of a layout, each a (label, colour, solid) style in that order, into a PNG of the
    window (in um) or of the whole layout."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for number, (label, colour, solid) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.name = label
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if window is None:
        view.zoom_fit()
    else:
        view.zoom_box(window)
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    sizes = cells.read_sizes(options.lefs)
    with open(options.def_path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    top.shapes(layers[0]).insert(db.Box(*die))

    for _, master, box in component_boxes(text, sizes, units, COMPONENT):
        top.shapes(layers[kind_of(master)]).insert(box)

    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
        half = units // 4
        top.shapes(layers[-1]).insert(db.Box(int(x) - half, int(y) - half, int(x) + half, int(y) + half))

    height = int(options.width * (die[3] - die[1]) / (die[2] - die[0]))
    save_picture(layout, [(label, colour, label != "die") for label, colour, _ in KINDS], options.png, options.width, height)


if __name__ == "__main__":
    main()
