"""Opens the top's M6 corridors and the ways into the edge pins in a partition's abstract LEF.

The raw abstract blocks every layer that the partition uses over its whole outline, and a little
beyond it where the supply straps end. The M6 obstruction is cut back to the partition's own
tracks, so the top can route over the corridors. In front of each signal pin on the outline, the
part of the obstruction that lies beyond the outline is cut away, so the top's wire can run up to
the pin on its own layer.
"""

import argparse
import json
import re

M6_SPACING = 0.032

# clearance on each side of a pin's window; the obstruction counts as wide metal, which needs 0.072 um
WINDOW_CLEARANCE = 0.08

RECT = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def subtract(boxes, hole):
    """The parts of each box outside the hole."""
    left = []
    hx0, hy0, hx1, hy1 = hole
    for x0, y0, x1, y1 in boxes:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            left.append((x0, y0, x1, y1))
            continue
        if y0 < hy0:
            left.append((x0, y0, x1, hy0))
        if hy1 < y1:
            left.append((x0, hy1, x1, y1))
        if x0 < hx0:
            left.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
        if hx1 < x1:
            left.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return left


def edge_pins(text, width, height):
    """Signal pin rectangles that touch the outline, as (layer, box)."""
    pins = []
    for body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, block = body
        if "USE SIGNAL" not in block and "USE CLOCK" not in block:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", block):
            for rect in RECT.findall(rects):
                x0, y0, x1, y1 = (float(value) for value in rect)
                if x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height:
                    pins.append((layer, (x0, y0, x1, y1)))
    return pins


def window(box, width, height, reach):
    """The strip beyond the outline in front of a pin, widened by the clearance."""
    x0, y0, x1, y1 = box
    if y0 <= 0:
        return (x0 - WINDOW_CLEARANCE, -reach, x1 + WINDOW_CLEARANCE, 0.0)
    if y1 >= height:
        return (x0 - WINDOW_CLEARANCE, height, x1 + WINDOW_CLEARANCE, height + reach)
    if x0 <= 0:
        return (-reach, y0 - WINDOW_CLEARANCE, 0.0, y1 + WINDOW_CLEARANCE)
    return (width, y0 - WINDOW_CLEARANCE, width + reach, y1 + WINDOW_CLEARANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.floorplan) as plan:
        floorplan = json.load(plan)
    with open(options.raw) as raw:
        text = raw.read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

    start = text.index("  OBS")
    end = text.index("  END", start) + len("  END\n")
    layers = []
    for layer, rects in re.findall(r"    LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", text[start:end]):
        layers.append((layer, [tuple(float(value) for value in rect) for rect in RECT.findall(rects)]))

    # corridors
    obstructions = dict(layers)
    if "M6" not in obstructions:
        raise SystemExit("no M6 obstruction in the raw abstract")
    x_low, y_low, x_high, y_high = obstructions["M6"][0]
    for low, high in floorplan["corridors"]:
        obstructions["M6"] = subtract(obstructions["M6"], (x_low - 1, low - M6_SPACING, x_high + 1, high + M6_SPACING))

    # pin windows
    reach = 1.0
    for layer, box in edge_pins(text, width, height):
        if layer in obstructions:
            obstructions[layer] = subtract(obstructions[layer], window(box, width, height, reach))

    lines = ["  OBS\n"]
    for layer, _ in layers:
        lines.append(f"    LAYER {layer} ;\n")
        for x0, y0, x1, y1 in sorted(obstructions[layer], key=lambda box: (box[1], box[0])):
            if x1 > x0 and y1 > y0:
                lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
    lines.append("  END\n")
    with open(options.out, "w") as out:
        out.write(text[:start] + "".join(lines) + text[end:])


if __name__ == "__main__":
    main()
