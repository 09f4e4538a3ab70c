"""PNG picture of a routed level from its layout stream, drawn by KLayout with a few metal layers."""

import argparse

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(options.gds, False)
    layout = view.cellview(index).layout()
    view.cellview(index).cell = layout.cell(options.top)
    view.clear_layers()
    for number, datatype, colour, name in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.cell(options.top).dbbox()
    height = int(options.width * box.height() / box.width())
    view.save_image(options.png, options.width, max(height, 200))


if __name__ == "__main__":
    main()
