import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

import cells

# frame colour, fill colour, dither pattern (0 solid, 1 hollow) and line width of each layer
STYLES = {
    "strip": (0xd8d8d8, 0xececec, 0, 1),
    "memory": (0x3060c0, 0xa8c8ec, 0, 1),
    "partition": (0x202020, 0x000000, 1, 2),
    "die": (0x000000, 0x000000, 1, 2),
    "pin": (0xc03030, 0xc03030, 0, 1),
    "note": (0x808080, 0x808080, 1, 1),
    "label": (0x000000, 0x000000, 0, 1),
}

OUTWARD = {"west": db.DVector(-1, 0), "east": db.DVector(1, 0), "south": db.DVector(0, -1), "north": db.DVector(0, 1)}

# rotated partitions would swap their outlines, and the floorplan has none
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def statements(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no {name} section in {path}")
    return [statement for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    """design name, die, placed components (name, master, x, y, orientation) and pins, in um"""
    with open(path) as file:
        text = file.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise SystemExit(f"can't read DESIGN, UNITS or DIEAREA in {path}")
    scale = 1.0 / int(units.group(1))

    components = []
    for statement in statements(text, "COMPONENTS", path):
        name = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = PLACEMENT.search(statement)
        if not name:
            raise SystemExit(f"can't parse component in {path}: {statement.strip()[:80]}")
        if place:
            x, y, orientation = int(place.group(1)) * scale, int(place.group(2)) * scale, place.group(3)
            components.append((name.group(1), name.group(2), x, y, orientation))

    pins = []
    for statement in statements(text, "PINS", path):
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = PLACEMENT.search(statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        if name and place and not re.search(r"\+\s+USE\s+(?:POWER|GROUND)", statement):
            point = db.DPoint(int(place.group(1)) * scale, int(place.group(2)) * scale)
            pins.append((name.group(1), direction.group(1) if direction else "INOUT", point))
    return design.group(1), db.DBox(*(int(value) * scale for value in die.groups())), components, pins


# from a partition's own coordinates to the top's
def placement(name, x, y, orientation, size):
    if orientation not in ORIENTATIONS:
        raise SystemExit(f"{name} is placed {orientation}, which the picture does not handle")
    rotation = db.DTrans(ORIENTATIONS[orientation], 0.0, 0.0)
    corner = (rotation * db.DBox(0, 0, *size)).p1
    return db.DTrans(db.DVector(x - corner.x, y - corner.y)) * rotation


def gaps(die, partitions):
    boxes = sorted(partitions, key=lambda box: box.left)
    bottom = min(box.bottom for box in boxes)
    top = max(box.top for box in boxes)
    edges = [die.left] + [value for box in boxes for value in (box.left, box.right)] + [die.right]
    found = []
    for index in range(0, len(edges), 2):
        if edges[index + 1] > edges[index]:
            kind = "west strip" if index == 0 else "east strip" if index == len(edges) - 2 else "channel"
            found.append((kind, db.DBox(edges[index], bottom, edges[index + 1], top)))
    if bottom > die.bottom:
        found.append(("south strip", db.DBox(die.left, die.bottom, die.right, bottom)))
    if top < die.top:
        found.append(("north strip", db.DBox(die.left, top, die.right, die.top)))
    return found


# a prefix shared by several buses is shown as prefix_*
def pin_label(names):
    buses = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    prefixes = [bus.rsplit("_", 1)[0] for bus in buses]
    shown = {prefix + "_*" if prefixes.count(prefix) > 1 else bus for bus, prefix in zip(buses, prefixes)}
    return ", ".join(sorted(shown))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partitions", nargs="+", required=True, help="placed DEF of each partition")
    parser.add_argument("--lefs", nargs="+", required=True, help="memory and partition abstracts")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=500)
    options = parser.parse_args()

    for path in options.lefs + [options.def_path] + options.partitions:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")
    sizes = cells.read_sizes(options.lefs)
    design, die, components, pins = read_def(options.def_path)

    # memories of each partition, in its own coordinates
    memories = {}
    for path in options.partitions:
        master, own_die, own_components, _ = read_def(path)
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        if abs(own_die.width() - sizes[master][0]) > 1e-3 or abs(own_die.height() - sizes[master][1]) > 1e-3:
            raise SystemExit(f"die of {path} differs from the abstract of {master}")
        memories[master] = []
        for name, cell, x, y, orientation in own_components:
            if cell in sizes:
                width, height = sizes[cell][::-1] if orientation in ("E", "W", "FE", "FW") else sizes[cell]
                memories[master].append((name, db.DBox(x, y, x + width, y + height)))
        if not memories[master]:
            raise SystemExit(f"no memory macro placed in {path}")

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    top = layout.create_cell(design)
    view.cellview(index).cell = top
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}

    def text(layer, string, point, size, rotated=False, halign=db.HAlign.HAlignCenter):
        shape = db.DText(string, db.DTrans(db.DTrans.R90 if rotated else db.DTrans.R0, point - db.DPoint()))
        shape.size = size
        shape.font = 2
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layers[layer]).insert(shape)

    # partitions and their memories, each memory named by the instance that holds the macro
    partitions = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            continue
        if master not in memories:
            raise SystemExit(f"no placed DEF of {master}, the master of {name}")
        transformation = placement(name, x, y, orientation, sizes[master])
        outline = transformation * db.DBox(0, 0, *sizes[master])
        partitions.append(outline)
        top.shapes(layers["partition"]).insert(outline)
        anchor = db.DPoint(outline.center().x, outline.bottom + 0.25 * outline.height())
        text("label", name, anchor, min(6.0, 1.1 * outline.width() / len(name)))
        for memory, box in memories[master]:
            box = transformation * box
            top.shapes(layers["memory"]).insert(box)
            levels = re.split(r"[./]", memory.replace("\\", ""))
            anchor = db.DPoint(box.center().x, box.bottom - 1.0)
            text("label", levels[-2] if len(levels) > 1 else levels[0], anchor, 4.0, True, db.HAlign.HAlignRight)
    if not partitions:
        raise SystemExit(f"no instance of {', '.join(memories)} placed in {options.def_path}")

    # channels and strips
    for kind, box in gaps(die, partitions):
        top.shapes(layers["strip"]).insert(box)
        text("note", kind, box.center(), 4.0, box.height() > box.width())
    top.shapes(layers["die"]).insert(die)

    # pins as ticks outside their edge, with one label for each edge and an arrow where they share a direction
    sides = {}
    for name, direction, point in pins:
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        sides.setdefault(min(distances, key=distances.get), []).append((name, direction, point))
    for side, placed in sides.items():
        outward = OUTWARD[side]
        across = db.DVector(-outward.y, outward.x)
        span = db.DBox()
        for _, _, point in placed:
            top.shapes(layers["pin"]).insert(db.DBox(point - across * 0.25, point + across * 0.25 + outward * 2))
            span += point
        middle = span.center()
        halign = {"west": db.HAlign.HAlignRight, "east": db.HAlign.HAlignLeft}.get(side, db.HAlign.HAlignCenter)
        distance = 13 if side in ("west", "east") else 7
        text("label", pin_label([name for name, _, _ in placed]), middle + outward * distance, 5.0, halign=halign)
        directions = [direction for _, direction, _ in placed]
        common = max(set(directions), key=directions.count)
        if common in ("INPUT", "OUTPUT") and directions.count(common) >= 0.9 * len(directions):
            sign = -1 if common == "INPUT" else 1
            shape = [(-4, 2), (2, 2), (2, 4), (4, 0), (2, -4), (2, -2), (-4, -2)]
            arrow = [middle + outward * (7 + sign * along) + across * offset for along, offset in shape]
            top.shapes(layers["pin"]).insert(db.DPolygon(arrow))

    # size and scale bar
    title = f"{design}  {die.width():g} x {die.height():g} um"
    text("label", title, db.DPoint(die.left, die.top + 8), 5.5, halign=db.HAlign.HAlignLeft)
    length = max(step for step in (10, 20, 50, 100, 200, 500) if step <= die.width() / 6)
    bar = db.DBox(die.right - length, die.bottom - 12, die.right, die.bottom - 11)
    top.shapes(layers["label"]).insert(bar)
    text("label", f"{length} um", db.DPoint(bar.center().x, bar.bottom - 5), 4.5)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for number, (name, (frame, fill, dither, width)) in enumerate(STYLES.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # the die with 60 um each side for the pin labels, and a little more room below than above
    height = (die.width() + 120.0) * options.height / options.width
    below = 0.55 * (height - die.height())
    view.zoom_box(db.DBox(die.left - 60, die.bottom - below, die.right + 60, die.bottom - below + height))
    view.save_image_with_options(options.png, options.width, options.height, 0, 3, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
