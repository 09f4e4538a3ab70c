"""Handoff pin alignment of the partitions, alone and as placed in the unit."""

import argparse
import csv
import re
import sys

import unit

# positions are written to 0.1 nm, so a real offset is at least one nm
TOLERANCE = 0.0005
HANDOFF = re.compile(r"(in|out)_(.+)")


def read_table(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL {path} has no pins")
    missing = set(columns) - set(rows[0])
    if missing:
        raise SystemExit(f"FAIL {path} lacks the columns {', '.join(sorted(missing))}")
    for row in rows:
        if None in row.values() or None in row:
            raise SystemExit(f"FAIL {path}: a line with another number of fields ({row})")
    return rows


def read_pins(path):
    pins = {}
    for row in read_table(path, ("port", "direction", "edge", "layer", "x", "y")):
        if row["port"] in pins:
            raise SystemExit(f"FAIL {path}: {row['port']} has more than one shape")
        if row["layer"] == "none":
            raise SystemExit(f"FAIL {path}: {row['port']} has no shape")
        pins[row["port"]] = dict(row, x=float(row["x"]), y=float(row["y"]))
    return pins


def same(first, second):
    return abs(first - second) <= TOLERANCE


def handoff_pairs(pins, side):
    """Handoff bits of one side, by the name they share with the other side."""
    return {match.group(2): name for name in pins if (match := HANDOFF.fullmatch(name)) and match.group(1) == side}


def check_stage(stage, faults):
    inputs = handoff_pairs(stage, "in")
    outputs = handoff_pairs(stage, "out")
    if not inputs or set(inputs) != set(outputs):
        faults.append(f"rvq_stage: in_* and out_* differ ({len(inputs)} and {len(outputs)} bits, "
                      f"unpaired {sorted(set(inputs) ^ set(outputs))[:4]})")
    for bit in sorted(set(inputs) & set(outputs)):
        source, target = stage[inputs[bit]], stage[outputs[bit]]
        if source["edge"] != "west" or target["edge"] != "east":
            faults.append(f"rvq_stage: {inputs[bit]} on the {source['edge']} edge and {outputs[bit]} on the "
                          f"{target['edge']} edge, expected west and east")
        if not same(source["y"], target["y"]) or source["layer"] != target["layer"]:
            faults.append(f"rvq_stage: {outputs[bit]} at y {target['y']:.4f} um on {target['layer']}, "
                          f"{inputs[bit]} at y {source['y']:.4f} um on {source['layer']}")
    return len(inputs)


def check_front(front, stage, faults):
    outputs = handoff_pairs(front, "out")
    inputs = handoff_pairs(stage, "in")
    if set(outputs) != set(inputs):
        faults.append(f"rvq_front: out_* has {len(outputs)} bits, the stage's in_* {len(inputs)}")
    for bit in sorted(set(outputs) & set(inputs)):
        source, target = front[outputs[bit]], stage[inputs[bit]]
        if source["edge"] != "east" or not same(source["y"], target["y"]) or source["layer"] != target["layer"]:
            faults.append(f"rvq_front: {outputs[bit]} on the {source['edge']} edge at y {source['y']:.4f} um on "
                          f"{source['layer']}, the stage's {inputs[bit]} at y {target['y']:.4f} um on {target['layer']}")
    return len(outputs)


def read_instances(path):
    instances = {}
    columns = ("instance", "master", "orientation", "status", "x", "y", "width", "height",
               "port", "edge", "layer", "pin_x", "pin_y", "net")
    for row in read_table(path, columns):
        place = instances.setdefault(row["instance"], {
            "master": row["master"], "orientation": row["orientation"], "status": row["status"],
            "x": float(row["x"]), "y": float(row["y"]), "width": float(row["width"]),
            "height": float(row["height"]), "pins": {}})
        place["pins"][row["port"]] = {"edge": row["edge"], "layer": row["layer"], "x": float(row["pin_x"]),
                                      "y": float(row["pin_y"]), "net": row["net"]}
    return instances


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) * grid <= TOLERANCE


def check_unit(instances, masters, faults):
    """Slots as the floorplan places them, abstracts equal to the partitions, and each handoff across its channel."""
    if "u_front" not in instances or "u_stage1" not in instances:
        faults.append(f"unit: partition instances {sorted(instances)}, expected u_front and u_stage1 to u_stage4")
        return 0
    expected, _, _ = unit.slots(instances["u_front"]["width"], instances["u_stage1"]["width"])
    if set(expected) != set(instances):
        faults.append(f"unit: partition instances {sorted(instances)}, expected {sorted(expected)}")
    for name, place in sorted(instances.items()):
        if name in expected and (not same(place["x"], expected[name][0]) or not same(place["y"], expected[name][1])):
            faults.append(f"unit: {name} at ({place['x']:.4f}, {place['y']:.4f}) um, expected "
                          f"({expected[name][0]:.4f}, {expected[name][1]:.4f})")
        if place["orientation"] != "R0" or place["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            faults.append(f"unit: {name} is {place['orientation']} and {place['status']}, expected R0 and placed")
        if not on_grid(place["x"], unit.GRID_X) or not on_grid(place["y"], unit.GRID_Y):
            faults.append(f"unit: {name} origin ({place['x']:.4f}, {place['y']:.4f}) um is off the "
                          f"{unit.GRID_X} x {unit.GRID_Y} um grid")

        # the top was built on the abstract, whose pins must be the partition's own
        own = masters.get(place["master"])
        if own is None:
            faults.append(f"unit: {name} is an instance of {place['master']}, which has no pin file")
            continue
        if set(own) != set(place["pins"]):
            faults.append(f"unit: {name} has {len(place['pins'])} pins, its pin file {len(own)}")
        for port in sorted(set(own) & set(place["pins"])):
            pin, at = own[port], place["pins"][port]
            if (pin["layer"] != at["layer"] or not same(place["x"] + pin["x"], at["x"])
                    or not same(place["y"] + pin["y"], at["y"])):
                faults.append(f"unit: {name}/{port} at ({at['x']:.4f}, {at['y']:.4f}) um on {at['layer']}, its pin file "
                              f"gives ({place['x'] + pin['x']:.4f}, {place['y'] + pin['y']:.4f}) um on {pin['layer']}")

    # handoff chain by connection: each in_valid is driven from the out_valid of the slot before
    chain = {}
    for name, place in instances.items():
        if "in_valid" not in place["pins"]:
            continue
        net = place["pins"]["in_valid"]["net"]
        sources = [other for other, there in instances.items() if there["pins"].get("out_valid", {}).get("net") == net]
        if len(sources) != 1:
            faults.append(f"unit: {name}/in_valid is on net {net}, driven from {sources or 'no partition'}")
            continue
        chain[sources[0]] = name
    order = ["u_front"] + [f"u_stage{index}" for index in range(1, 5)]
    wanted = dict(zip(order, order[1:]))
    if chain != wanted:
        faults.append(f"unit: handoff chain {sorted(chain.items())}, expected {sorted(wanted.items())}")

    crossings = 0
    for source, target in sorted(wanted.items()):
        if source not in instances or target not in instances:
            continue
        west, east = instances[source], instances[target]
        channel = east["x"] - (west["x"] + west["width"])
        if not same(channel, unit.CHANNEL):
            faults.append(f"unit: the channel from {source} to {target} is {channel:.4f} um, expected {unit.CHANNEL:.4f}")
        outputs = handoff_pairs(west["pins"], "out")
        inputs = handoff_pairs(east["pins"], "in")
        if set(outputs) != set(inputs):
            faults.append(f"unit: {source} has {len(outputs)} out_* bits, {target} {len(inputs)} in_* bits")
        for bit in sorted(set(outputs) & set(inputs)):
            out, into = west["pins"][outputs[bit]], east["pins"][inputs[bit]]
            crossings += 1
            if out["net"] != into["net"]:
                faults.append(f"unit: {source}/{outputs[bit]} is on net {out['net']}, {target}/{inputs[bit]} on {into['net']}")
            if (out["edge"] != "east" or into["edge"] != "west" or out["layer"] != into["layer"]
                    or not same(out["y"], into["y"])):
                faults.append(f"unit: {source}/{outputs[bit]} on the {out['edge']} edge at y {out['y']:.4f} um on "
                              f"{out['layer']}, {target}/{inputs[bit]} on the {into['edge']} edge at y "
                              f"{into['y']:.4f} um on {into['layer']}")
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="pin file of rvq_stage")
    parser.add_argument("--front", required=True, help="pin file of rvq_front")
    parser.add_argument("--instances", required=True, help="partition instances of the unit with their pins")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    stage = read_pins(options.stage)
    front = read_pins(options.front)
    instances = read_instances(options.instances)
    faults = []
    stage_bits = check_stage(stage, faults)
    front_bits = check_front(front, stage, faults)
    crossings = check_unit(instances, {"rvq_stage": stage, "rvq_front": front}, faults)

    lines = [
        "handoff pin alignment",
        "",
        f"rvq_stage: {stage_bits} in_* bits against out_* (same y and layer, west and east edges)",
        f"rvq_front: {front_bits} out_* bits against the stage's in_*",
        f"unit: {len(instances)} partition instances against the floorplan's slots and their pin files",
        f"unit: {crossings} handoff bits across {len(instances) - 1} channels (same net, y and layer, facing edges)",
        "",
    ]
    lines += [f"off: {fault}" for fault in faults]
    lines.append(f"pin check: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6] + [f"off: {fault}" for fault in faults[:10]] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
