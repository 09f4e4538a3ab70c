"""PNG picture of a metal-only change: the cells around it and the wires of the nets that it touched."""

import argparse
import re

import klayout.db as db

import cells
from picture import component_boxes, save_picture

KINDS = [
    ("cell", 0xc8c8c8, 0),
    ("spare", 0xf0b0b0, 1),
    ("used spare", 0xd02020, 1),
    ("moved pin's cell", 0x2060d0, 1),
    ("M1", 0x808080, 1),
    ("M2", 0x20a040, 1),
    ("M3", 0x2060f0, 1),
    ("M4", 0xc020c0, 1),
    ("via", 0x000000, 1),
]
WIRE_WIDTH = 0.072

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
STEP = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*(?:(?!NEW\b)[A-Za-z_]\S*\s*)?)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d*]+)?\s*\)|([A-Za-z_]\S*)")


def read_edits(path):
    pins = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            pins.append(words[0].split("/")[0])
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="the connection list: its cells are drawn in colour")
    parser.add_argument("--nets", required=True, help="the stage's report, whose 'nets touched' list is drawn")
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    sizes = cells.read_sizes(options.lefs)
    text = open(options.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    edited = set(read_edits(options.edits))
    report = open(options.nets).read()
    if "nets touched:" not in report:
        raise SystemExit(f"no list of touched nets in {options.nets}")
    touched = set(report.split("nets touched:")[1].split()[1:])

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("change")
    layers = [layout.layer(index + 1, 0) for index in range(len(KINDS))]
    names = [label for label, _, _ in KINDS]

    boxes = {name.replace("\\", ""): (master, box) for name, master, box in component_boxes(text, sizes, units, COMPONENT)}

    # the window around every cell of the connection list
    missing = sorted(name for name in edited if name not in boxes)
    if missing:
        raise SystemExit(f"cells of the connection list not in the layout: {', '.join(missing)}")
    window = db.Box()
    for name in edited:
        window += boxes[name][1]
    window = window.enlarged(round(options.margin * units), round(options.margin * units))

    for name, (master, box) in boxes.items():
        if not box.overlaps(window) or master.startswith(("FILLER", "TAPCELL")):
            continue
        if name in edited:
            kind = "used spare" if name.startswith("spare_") else "moved pin's cell"
        else:
            kind = "spare" if name.startswith("spare_") else "cell"
        top.shapes(layers[names.index(kind)]).insert(box)

    # wires of the touched nets
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drawn = set()
    half = round(WIRE_WIDTH * units / 2)
    for block in nets.split(";"):
        found = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not found or found.group(1).replace("\\", "") not in touched:
            continue
        drawn.add(found.group(1).replace("\\", ""))
        for layer, body in STEP.findall(block):
            points = []
            for x, y, via in POINT.findall(body):
                if via:
                    if points:
                        px, py = points[-1]
                        top.shapes(layers[names.index("via")]).insert(db.Box(px - half, py - half, px + half, py + half))
                    continue
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) > 1 and layer in names:
                path = db.Path([db.Point(px, py) for px, py in points], 2 * half, half, half)
                top.shapes(layers[names.index(layer)]).insert(path)
    if drawn != touched:
        raise SystemExit(f"touched nets without wires in the layout: {', '.join(sorted(touched - drawn))}")

    height = int(options.width * window.height() / window.width())
    box = db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units)
    save_picture(layout, KINDS, options.png, options.width, height, box)
    print(f"{len(drawn)} nets and {len(edited)} cells drawn in ({window.left / units:.1f}, {window.bottom / units:.1f}) "
          f"to ({window.right / units:.1f}, {window.top / units:.1f}) um")


if __name__ == "__main__":
    main()
