#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

import numpy as np

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED = ("FILLER*", "TAPCELL*", "DECAP*")
UNCOUNTED = ("FILLER*", "TAPCELL*")
NON_CORE = {"BLOCK", "PAD", "COVER", "RING"}


class DefError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                key = tokens[0]
                if macro is None:
                    if key == "MACRO" and len(tokens) > 1:
                        macro = {"class": None, "size": None, "pins": {}}
                        masters[tokens[1]] = macro
                        name = tokens[1]
                    continue
                if key == "END" and len(tokens) > 1:
                    if pin is not None and tokens[1] == pin:
                        pin = None
                    elif tokens[1] == name:
                        macro = None
                        pin = None
                elif pin is None and key == "CLASS" and len(tokens) > 1:
                    macro["class"] = tokens[1]
                elif pin is None and key == "SIZE" and len(tokens) >= 4 and tokens[2] == "BY":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif pin is None and key == "PIN" and len(tokens) > 1:
                    pin = tokens[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION" and len(tokens) > 1:
                    macro["pins"][pin]["direction"] = tokens[1]
                elif pin is not None and key == "USE" and len(tokens) > 1:
                    macro["pins"][pin]["use"] = tokens[1]
        if macro is not None:
            raise DefError(f"{path}: macro {name} has no END")
    return masters


def statements(lines, section, first):
    # one statement a yield, as (line number, tokens); the caller gives the section's first line
    declared = int(first.split()[1])
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise DefError(f"line {number}: '{line.strip()}' in {section}")
            return declared
        if not tokens:
            if words[0] != "-":
                raise DefError(f"line {number}: cannot parse '{line.strip()[:80]}' in {section}")
            start = number
        tokens.extend(words)
        if words[-1] == ";":
            yield start, tokens
            tokens = []
    raise DefError(f"no END {section}")


def parse_component(number, tokens):
    if len(tokens) < 4:
        raise DefError(f"line {number}: short component '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = None, None, None, None
    index = 3
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == ";" and index == len(tokens) - 1:
                index += 1
                continue
            if word != "+":
                raise ValueError(word)
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                    raise ValueError(keyword)
                status = keyword
                x, y = int(tokens[index + 3]), int(tokens[index + 4])
                orient = tokens[index + 6]
                index += 7
            elif keyword == "UNPLACED":
                status = keyword
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 3
            elif keyword == "PROPERTY":
                index += 4
            elif keyword == "ROUTEHALO":
                index += 5
            elif keyword == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            else:
                raise ValueError(keyword)
    except (ValueError, IndexError):
        raise DefError(f"line {number}: cannot parse component {name} ('{' '.join(tokens)[:100]}')")
    return name, master, status, x, y, orient


def parse_net(number, tokens):
    if len(tokens) < 3:
        raise DefError(f"line {number}: short net '{' '.join(tokens)}'")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise DefError(f"line {number}: net {name} has an open connection")
        inside = tokens[index + 1:close]
        if len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"line {number}: cannot parse a connection of net {name} ({' '.join(inside)})")
        if inside[0] == "*":
            raise DefError(f"line {number}: net {name} connects every instance's {inside[1]}, which the check does not take")
        pins.append((inside[0], inside[1]))
        index = close + 1
    if index >= len(tokens) or tokens[index] not in ("+", ";"):
        raise DefError(f"line {number}: cannot parse net {name} after its connections")
    return name, pins


def read_def(path):
    design, units = None, None
    components, nets = None, None
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                components = []
                walk = statements(lines, "COMPONENTS", line)
                try:
                    while True:
                        components.append(parse_component(*next(walk)))
                except StopIteration as end:
                    declared = end.value
                if declared != len(components):
                    raise DefError(f"COMPONENTS declares {declared}, {len(components)} read")
            elif words[0] == "NETS":
                nets = {}
                walk = statements(lines, "NETS", line)
                count = 0
                try:
                    while True:
                        number, tokens = next(walk)
                        name, pins = parse_net(number, tokens)
                        if name in nets:
                            raise DefError(f"line {number}: net {name} twice")
                        nets[name] = pins
                        count += 1
                except StopIteration as end:
                    declared = end.value
                if declared != count:
                    raise DefError(f"NETS declares {declared}, {count} read")
    for label, value in (("DESIGN", design), ("UNITS", units), ("COMPONENTS", components), ("NETS", nets)):
        if value is None:
            raise DefError(f"no {label} section")
    return design, units, components, nets


def parse_plan(text):
    kinds = []
    for entry in text.split():
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit() or int(parts[2]) < 1:
            raise DefError(f"spare kind '{entry}' is not role:cell:count")
        kinds.append((parts[0], parts[1], int(parts[2])))
    if not kinds:
        raise DefError("no spare kinds given")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a routed level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="role:cell:count list")
    parser.add_argument("--groups", default="", help="groups the plan asks for; empty takes any count")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--area-percent", nargs=2, type=float, required=True, metavar=("MIN", "MAX"))
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--level", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", nargs="*", default=[], help="spare instances that a fix has used")
    parser.add_argument("--map", help="spare cell map to write: instance, group, role, cell, place, orientation and use")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    def fail(text):
        failures.append(text)
        say(f"FAIL {text}")

    def finish():
        verdict = "PASS" if not failures else f"FAIL ({len(failures)} {'finding' if len(failures) == 1 else 'findings'})"
        say(f"{args.level} spares: {verdict}")
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return 0 if not failures else 1

    say(f"{args.level} spares in {args.def_path}")
    try:
        kinds = parse_plan(args.cells)
        groups_planned = int(args.groups) if args.groups.strip() else None
        masters = read_lefs(args.lefs)
        design, units, components, nets = read_def(args.def_path)
    except (DefError, OSError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")
        return finish()
    if design != args.level:
        fail(f"design {design} in {args.def_path}, expected {args.level}")

    # masters of the plan
    for role, cell, count in kinds:
        if cell not in masters or masters[cell]["size"] is None:
            fail(f"spare role {role}: cell {cell} has no size in the LEFs")
    if failures:
        return finish()
    plan = {role: (cell, count) for role, cell, count in kinds}
    group_cells = sum(count for _, _, count in kinds)
    group_area = sum(masters[cell]["size"][0] * masters[cell]["size"][1] * count for _, cell, count in kinds)

    # instances by kind
    name_pattern = re.compile(r"spare_g(\d{2,})_([A-Za-z0-9]+)_(\d+)$")
    spares = {}
    logic = []
    base_area = 0.0
    for name, master, status, x, y, orient in components:
        known = masters.get(master)
        if known is None or known["class"] in NON_CORE:
            if known is None and not matches(master, args.blocks):
                fail(f"{name}: master {master} is in no LEF and is no block")
            elif name.startswith("spare_"):
                fail(f"{name}: spare name on block {master}")
            continue
        if known["size"] is None:
            fail(f"{name}: master {master} has no size in the LEFs")
            continue
        width, height = known["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed = status in ("PLACED", "FIXED")
        box = None
        if placed:
            box = (x / units, y / units, x / units + width, y / units + height)
        if name.startswith("spare_"):
            found = name_pattern.match(name)
            if not found or found.group(1) != f"{int(found.group(1)):02d}" or found.group(2) not in plan:
                fail(f"{name}: not a spare name of the plan (spare_gNN_ROLE_K)")
                continue
            if not placed:
                fail(f"{name}: spare is {status or 'without placement'}")
                continue
            group = int(found.group(1))
            spares.setdefault(group, {})[name] = (found.group(2), int(found.group(3)), master, box)
            continue
        if matches(master, UNCOUNTED):
            continue
        base_area += known["size"][0] * known["size"][1]
        if matches(master, SKIPPED):
            continue
        if not placed:
            fail(f"{name}: logic cell {master} is {status or 'without placement'}")
            continue
        logic.append((name, master, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    if not spares:
        fail("no spare cells in the layout")
        return finish()

    # groups and their contents
    numbers = sorted(spares)
    count_note = f"plan {groups_planned}" if groups_planned is not None else "plan sets no count"
    say(f"groups: {len(numbers)} ({count_note}), numbered {numbers[0]:02d} to {numbers[-1]:02d}")
    if groups_planned is not None and len(numbers) != groups_planned:
        fail(f"{len(numbers)} spare groups, the plan asks for {groups_planned}")
    for expected in range(numbers[-1] + 1):
        if expected not in spares:
            fail(f"spare_g{expected:02d}: group missing from the numbering 00 to {numbers[-1]:02d}")
    spare_count = 0
    spare_area = 0.0
    for group in numbers:
        members = spares[group]
        prefix = f"spare_g{group:02d}"
        for role, (cell, count) in plan.items():
            for index in range(count):
                name = f"{prefix}_{role}_{index}"
                if name not in members:
                    fail(f"{name}: group {prefix} has no {role} {index} ({cell})")
                elif members[name][2] != cell:
                    fail(f"{name}: is {members[name][2]}, expected {cell}")
        for name, (role, index, master, box) in sorted(members.items()):
            if index >= plan[role][1]:
                fail(f"{name}: group {prefix} holds more than {plan[role][1]} {role}")
            spare_count += 1
            size = masters[master]["size"]
            spare_area += size[0] * size[1]
    say(f"spare cells: {spare_count} in {len(numbers)} groups, {group_cells} cells and {group_area:.3f} um2 a group")

    # tie nets and outputs
    owner = {}
    for name, pins in nets.items():
        for pin in pins:
            owner.setdefault(pin, []).append(name)
    tied_inputs = 0
    loose_outputs = 0
    used = 0
    for name in args.used:
        if not name.startswith("spare_") or not any(name in spares[group] for group in numbers):
            fail(f"{name}: listed as used, but no spare cell of that name")
    for group in numbers:
        prefix = f"spare_g{group:02d}"
        tie = f"{prefix}_tie_lo"
        if tie not in nets:
            fail(f"{tie}: no tie net for group {prefix}")
        tie_pins = set(nets.get(tie, []))
        expected = set()
        for name, (role, index, master, box) in sorted(spares[group].items()):
            if name in args.used:
                used += 1
                continue
            for pin, info in sorted(masters[master]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                on = [net for net in owner.get((name, pin), []) if net != tie]
                if info["direction"] == "INPUT" or (fnmatch.fnmatchcase(master, "TIELO*") and pin == "L"):
                    expected.add((name, pin))
                    if (name, pin) not in tie_pins:
                        where = f"on {', '.join(on)}" if on else "on no net"
                        fail(f"{name} {pin}: not on {tie}, {where}")
                    else:
                        tied_inputs += 1
                    for net in on:
                        if (name, pin) in tie_pins:
                            fail(f"{name} {pin}: on {net} as well as {tie}")
                elif info["direction"] == "OUTPUT" or info["direction"] == "INOUT":
                    for net in owner.get((name, pin), []):
                        others = [other for other in nets[net] if other != (name, pin)]
                        if others:
                            fail(f"{name} {pin}: output on {net} with {len(others)} other pins, "
                                 f"first {' '.join(others[0])}")
                    loose_outputs += 1
                else:
                    fail(f"{name} {pin}: pin of {master} has no direction in the LEFs")
        for pin in sorted(tie_pins - expected):
            if pin[0] not in args.used:
                fail(f"{tie}: carries {' '.join(pin)}, which is not an input of group {prefix}")
    say(f"tie nets: {tied_inputs} spare inputs and tie outputs on their group's tie net, "
        f"{loose_outputs} other outputs checked for loads, {used} cells used by a fix left out")

    # area against the level's own cells
    low, high = args.area_percent
    percent = 100.0 * spare_area / base_area if base_area > 0 else float("inf")
    say(f"spare area: {spare_area:.3f} um2 against {base_area:.3f} um2 of standard cells without spares, "
        f"{percent:.3f} % (plan {low:g} to {high:g} %)")
    if not low <= percent <= high:
        fail(f"spare area {percent:.3f} % outside {low:g} to {high:g} %")

    # distance to the nearest group, counted to its farthest cell, so that every cell of the group is
    # within the bound
    members = []
    for group in numbers:
        boxes = np.array([member[3] for member in spares[group].values()])
        members.append(np.stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2], 1))
    if not logic:
        fail("no logic cells in the layout")
        return finish()
    centres = np.array([(x, y) for _, _, x, y in logic])
    nearest = np.full(len(logic), np.inf)
    nearest_group = np.zeros(len(logic), dtype=int)
    for index, cells in enumerate(members):
        distance = np.zeros(len(logic))
        for cx, cy in cells:
            distance = np.maximum(distance, np.abs(centres[:, 0] - cx) + np.abs(centres[:, 1] - cy))
        closer = distance < nearest
        nearest[closer] = distance[closer]
        nearest_group[closer] = index
    if args.map:
        orients = {name: orient for name, _, _, _, _, orient in components}
        with open(args.map, "w") as out:
            out.write("instance\tgroup\trole\tcell\tx_um\ty_um\torientation\tgroup_x_um\tgroup_y_um\tuse\n")
            for group in numbers:
                boxes = np.array([member[3] for member in spares[group].values()])
                gx = (boxes[:, 0].min() + boxes[:, 2].max()) / 2
                gy = (boxes[:, 1].min() + boxes[:, 3].max()) / 2
                for name, (role, index, master, box) in sorted(spares[group].items()):
                    out.write(f"{name}\tspare_g{group:02d}\t{role}\t{master}\t{box[0]:.3f}\t{box[1]:.3f}\t"
                              f"{orients[name]}\t{gx:.3f}\t{gy:.3f}\t{'used' if name in args.used else 'free'}\n")
        say(f"spare cell map: {args.map}")

    far = int(np.argmax(nearest))
    name, master, x, y = logic[far]
    say(f"farthest logic cell: {name} ({master}) at ({x:.3f}, {y:.3f}), {nearest[far]:.3f} um from every cell of "
        f"spare_g{numbers[nearest_group[far]]:02d} (bound {args.radius:g} um, {len(logic)} logic cells)")
    beyond = np.flatnonzero(nearest > args.radius + 1e-6)
    for index in beyond[np.argsort(-nearest[beyond], kind="stable")]:
        name, master, x, y = logic[index]
        fail(f"{name}: logic cell at ({x:.3f}, {y:.3f}) is {nearest[index]:.3f} um from the nearest group "
             f"spare_g{numbers[nearest_group[index]]:02d}, beyond {args.radius:g} um")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
