"""Opens the top's M6 corridors in a partition's abstract LEF.

The raw abstract blocks every layer that the partition uses over its whole outline; the M6
obstruction is cut back to the partition's own tracks, so the top can route over the corridors.
"""

import argparse
import json
import re

M6_SPACING = 0.032


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.floorplan) as plan:
        corridors = json.load(plan)["corridors"]
    with open(options.raw) as raw:
        text = raw.read()

    obstruction = re.search(r"(    LAYER M6 ;\n)(\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n)", text[text.index("  OBS"):])
    if not obstruction:
        raise SystemExit("no M6 obstruction in the raw abstract")
    x_low, y_low, x_high, y_high = (float(value) for value in obstruction.groups()[2:])

    rectangles = []
    bottom = y_low
    for low, high in corridors:
        rectangles.append((bottom, low - M6_SPACING))
        bottom = high + M6_SPACING
    rectangles.append((bottom, y_high))
    lines = "".join(f"     RECT  {x_low:g} {low:.3f} {x_high:g} {high:.3f} ;\n" for low, high in rectangles if high > low)

    start = text.index("  OBS") + obstruction.start(2)
    end = text.index("  OBS") + obstruction.end(2)
    with open(options.out, "w") as out:
        out.write(text[:start] + lines + text[end:])


if __name__ == "__main__":
    main()
