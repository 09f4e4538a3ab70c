"""Outline, memory places and M6 corridors of a level, sized from its synthesized netlist."""

import argparse
import json
import math
import re

import cells
import unit

MACRO_MASTERS = ("fakeram_256x64", "fakeregfile_128x64")


def find_macros(netlist_path):
    """Macro instances of the netlist, as {name: master}."""
    with open(netlist_path) as netlist:
        text = netlist.read()
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        if master in MACRO_MASTERS:
            found[name.lstrip("\\")] = master
    return found


def one(macros, word):
    """The macro whose name holds this word of the data path."""
    names = [name for name in macros if word in name.split(".")]
    if len(names) != 1:
        raise SystemExit(f"expected one memory named {word}, found {names}")
    return names[0]


def stage_row(macros, sizes, halo_x):
    """Memory row of the stage along its north edge, west to east, pin edges facing across two channels."""
    order = [("u_even_a", "MY"), ("u_even_b", "R0"), ("u_odd_a", "MY"), ("u_odd_b", "R0")]
    pin_channel = unit.GRID_Y
    row = []
    x = 0.0
    for index, (word, orientation) in enumerate(order):
        name = one(macros, word)
        width, height = sizes[macros[name]]
        row.append([name, x, height, orientation])
        x += width
        if index in (0, 2):
            x += pin_channel
        elif index == 1:
            x += 2 * halo_x
    return row, x


def front_row(macros, sizes, halo_x):
    """The input store near the west edge and the result store near the east edge, pins facing the logic."""
    stage_memory = one(macros, "u_stage_memory")
    result_memory = one(macros, "u_result_memory")
    width, height = sizes[macros[stage_memory]]
    least_logic = unit.GRID_Y
    row = [[stage_memory, 0.0, height, "MY"], [result_memory, None, height, "R0"]]
    return row, 2 * width + 2 * halo_x + least_logic


def blocked_area(placed, sizes, macros, die_width, die_height, halo_x, halo_y):
    """Area of the macros and their halos inside the die."""
    total = 0.0
    for name, x, y, _ in placed:
        width, height = sizes[macros[name]]
        x0, x1 = max(0.0, x - halo_x), min(die_width, x + width + halo_x)
        y0, y1 = max(0.0, y - halo_y), min(die_height, y + height + halo_y)
        total += (x1 - x0) * (y1 - y0)
    return total


def place_row(row, sizes, macros, width, height, level, least_width):
    """Memories on the north edge, with their pins on M4 tracks."""
    placed = []
    shift = unit.snap_down((width - least_width) / 2, 4 * unit.SITE_WIDTH) if level == "rvq_stage" else 0.0
    for name, x, memory_height, orientation in row:
        memory_width = sizes[macros[name]][0]
        if x is None:
            x = width - memory_width
        else:
            x += shift
        y = math.floor(round((height - memory_height) / unit.M4_PITCH, 6)) * unit.M4_PITCH
        placed.append([name, round(x, 4), round(y, 4), orientation])
    return placed


def scan_area(masters, sizes):
    """Standard-cell area once every flop is its scan twin."""
    area = 0.0
    for master, count in masters.items():
        if master.startswith(MACRO_MASTERS + ("rvq_",)):
            continue
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = sizes.get(twin, sizes.get(master, (0.0, 0.0)))
        area += width * height * count
    return area


def tap_area(sizes, tap_cell, die_width, die_height, distance):
    rows = round(die_height / unit.ROW_HEIGHT)
    width, height = sizes[tap_cell]
    per_row = 2 + math.ceil(die_width / (2 * distance))
    return rows * per_row * width * height


def top_main(options, sizes, masters):
    """The unit: partitions in one row, west to east, with the top's strips and channels around them."""
    outlines = {}
    for path in options.partitions:
        with open(path) as plan:
            partition = json.load(plan)
        outlines[partition["level"]] = (partition["width"], partition["height"])
    if outlines["rvq_stage"][1] != unit.PARTITION_HEIGHT or outlines["rvq_front"][1] != unit.PARTITION_HEIGHT:
        raise SystemExit("partitions must have the unit's partition height")
    slots, width, height = unit.slots(outlines["rvq_front"][0], outlines["rvq_stage"][0])

    with open(options.netlist) as netlist:
        text = netlist.read()
    instances = dict((name, master) for master, name in re.findall(r"^\s*(rvq_stage|rvq_front)\s+(\S+)\s*\(", text, re.M))
    if sorted(instances) != sorted(slots):
        raise SystemExit(f"partitions {sorted(instances)} do not fill the slots {sorted(slots)}")
    placed = [[name, *slots[name], "R0"] for name in sorted(slots, key=lambda name: slots[name][0])]

    halo_x = options.halo
    halo_y = options.halo / 2
    partition_sizes = {master: outlines[master] for master in outlines}
    blocked = blocked_area(placed, partition_sizes, instances, width, height, halo_x, halo_y)
    cell_area = scan_area(masters, sizes)
    taps = tap_area(sizes, options.tap_cell, width, height, options.tap_distance)
    core_free = width * height - blocked

    with open(f"{options.out}/floorplan.tcl", "w") as out:
        out.write(f"set die_width {width}\nset die_height {height}\n")
        out.write(f"set macro_halo_x {halo_x}\nset macro_halo_y {halo_y}\n")
        out.write("set macros {\n")
        for name, x, y, orientation in placed:
            out.write(f"  {{{name} {x} {y} {orientation}}}\n")
        out.write("}\nset corridors {}\n")
    with open(f"{options.out}/floorplan.json", "w") as out:
        json.dump({"level": options.level, "width": width, "height": height, "macros": placed,
                   "partitions": {name: [*slots[name], *partition_sizes[instances[name]]] for name in slots}}, out, indent=1)
    instances_count = sum(count for master, count in masters.items() if not master.startswith("rvq_"))
    with open(f"{options.out}/floorplan.rpt", "w") as out:
        out.write(f"level                     {options.level}\n")
        out.write(f"own standard cells        {instances_count}\n")
        out.write(f"cell area with scan flops {cell_area:.1f} um2\n")
        out.write(f"front end outline         {outlines['rvq_front'][0]:.3f} x {outlines['rvq_front'][1]:.3f} um\n")
        out.write(f"stage outline             {outlines['rvq_stage'][0]:.3f} x {outlines['rvq_stage'][1]:.3f} um\n")
        for name, x, y, _ in placed:
            out.write(f"{name:<26}origin {x:.3f} {y:.3f}\n")
        out.write(f"unit                      {width:.3f} x {height:.3f} um ({width / height:.2f}:1)\n")
        out.write(f"top core outside blocks   {core_free:.1f} um2\n")
        out.write(f"top utilization           {100 * (cell_area + taps) / core_free:.1f} %\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--partitions", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = cells.read_sizes(options.lefs)
    masters = cells.read_instances(options.netlist)
    if options.level == "rvq_top":
        top_main(options, sizes, masters)
        return
    macros = find_macros(options.netlist)
    halo_x = options.halo
    halo_y = options.halo / 2
    height = unit.PARTITION_HEIGHT

    if options.level == "rvq_stage":
        row, least_width = stage_row(macros, sizes, halo_x)
    elif options.level == "rvq_front":
        row, least_width = front_row(macros, sizes, halo_x)
    else:
        raise SystemExit(f"no partition floorplan for {options.level}")

    cell_area = scan_area(masters, sizes)
    macro_area = blocked_area([[name, 0.0, 0.0, orientation] for name, _, _, orientation in row],
                              sizes, macros, 1e9, 1e9, halo_x, halo_y)
    needed = cell_area / options.utilization + macro_area
    width = unit.snap_up(max(needed / height, least_width), unit.GRID_X)
    width = round(width, 4)

    # widen by one grid step while the utilization is above the target
    while True:
        placed = place_row(row, sizes, macros, width, height, options.level, least_width)
        taps = tap_area(sizes, options.tap_cell, width, height, options.tap_distance)
        core_free = width * height - blocked_area(placed, sizes, macros, width, height, halo_x, halo_y)
        utilization = (cell_area + taps) / core_free
        if utilization <= options.utilization:
            break
        width = round(width + unit.GRID_X, 4)
    least_memory_y = min(y for _, _, y, _ in placed)

    corridors = unit.corridors(height)
    with open(f"{options.out}/floorplan.tcl", "w") as out:
        out.write(f"set die_width {width}\nset die_height {height}\n")
        out.write(f"set macro_halo_x {halo_x}\nset macro_halo_y {halo_y}\n")
        out.write("set macros {\n")
        for name, x, y, orientation in placed:
            out.write(f"  {{{name} {x} {y} {orientation}}}\n")
        out.write("}\nset corridors {\n")
        for low, high in corridors:
            out.write(f"  {{{low} {high}}}\n")
        out.write("}\n")

    with open(f"{options.out}/floorplan.json", "w") as out:
        json.dump({"level": options.level, "width": width, "height": height,
                   "macros": placed, "macro_bottom": least_memory_y - halo_y,
                   "corridors": corridors}, out, indent=1)

    instances = sum(count for master, count in masters.items() if not master.startswith(MACRO_MASTERS))
    with open(f"{options.out}/floorplan.rpt", "w") as out:
        out.write(f"level                     {options.level}\n")
        out.write(f"target utilization        {100 * options.utilization:.0f} %\n")
        out.write(f"standard cells            {instances}\n")
        out.write(f"cell area with scan flops {cell_area:.1f} um2\n")
        out.write(f"tap area (estimate)       {taps:.1f} um2\n")
        out.write(f"least width (memory row)  {least_width:.3f} um\n")
        out.write(f"width at target           {needed / height:.3f} um\n")
        if options.level == "rvq_stage":
            out.write(f"height at target, least width {unit.snap_up(needed / least_width, unit.GRID_Y):.3f} um\n")
        out.write(f"outline                   {width:.3f} x {height:.3f} um\n")
        out.write(f"core outside macros+halos {core_free:.1f} um2\n")
        out.write(f"utilization               {100 * utilization:.1f} %\n")


if __name__ == "__main__":
    main()
