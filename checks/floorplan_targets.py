"""Floorplan and scan targets of a placed level, read from its DEF and the flow's settings.

Runs in OpenROAD's Python (openroad -python), which provides the odb module.
"""

import argparse
import fnmatch
import gzip
import re
import sys
import tempfile
import tomllib
from pathlib import Path

import odb

PARTITIONS = ("rvq_front", "rvq_stage")

PIN_SIDES = {
    "rvq_stage": [("in_", "west"), ("cb_", "west"), ("out_", "east")],
    "rvq_front": [("vec_", "west"), ("issue_", "west"), ("out_", "east")],
    "rvq_top": [("s_axis_", "west"), ("m_axis_", "east")],
}
SOUTH_PINS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")

STAGE_MACROS = [("u_even_a", "MY"), ("u_even_b", "R0"), ("u_odd_a", "MY"), ("u_odd_b", "R0")]
FRONT_MACROS = [("u_stage_memory", "west"), ("u_result_memory", "east")]

SHOWN_LINES = 40


class Report:
    def __init__(self):
        self.items = 0
        self.failed = 0

    def figure(self, name, value):
        print(f"  {name:<34} {value}")

    def item(self, name, broken):
        self.items += 1
        if not broken:
            print(f"ok    {name}")
            return
        self.failed += 1
        for line in broken[:SHOWN_LINES]:
            print(f"FAIL  {name}: {line}")
        if len(broken) > SHOWN_LINES:
            print(f"FAIL  {name}: {len(broken) - SHOWN_LINES} more")


def read_tcl_settings(path):
    """The flow's floorplan settings: scalars, and lists of braced records."""
    text = Path(path).read_text()
    settings = {}
    for name, body in re.findall(r"^set (\w+) \{\n(.*?)^\}", text, re.M | re.S):
        settings[name] = [record.split() for record in re.findall(r"\{([^{}]*)\}", body)]
    for name, value in re.findall(r"^set (\w+) ([^{\s]\S*)$", text, re.M):
        settings[name] = value
    return settings


def read_sequential_cells(lib_paths):
    """Flops and latches by Liberty cell name; clock gates are neither."""
    pattern = re.compile(rb'^\s*(cell|ff|latch)\s*\(\s*"?(\w*)', re.M)
    kinds = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as lib:
            data = lib.read()
        cell = None
        for match in pattern.finditer(data):
            word = match.group(1)
            if word == b"cell":
                cell = match.group(2).decode()
            elif cell:
                kinds[cell] = word.decode()
    return kinds


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_box(bterm):
    boxes = [b for pin in bterm.getBPins() for b in pin.getBoxes()]
    if not boxes:
        return None, None
    box = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
           max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    return box, boxes[0].getTechLayer().getName()


def side_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def expected_side(level, port):
    base = port.split("[")[0]
    if base in SOUTH_PINS:
        return "south"
    for prefix, side in PIN_SIDES[level]:
        if base.startswith(prefix):
            return side
    return None


def load_block(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"cannot read {def_path}")
    return db, chip.getBlock()


def load_pins(lefs, def_path):
    """Only the outline and pins of a DEF, so that its cells need no LEF here."""
    text = Path(def_path).read_text()
    head = text[:re.search(r"^(COMPONENTS|PINS|VIAS|NETS|SPECIALNETS|BLOCKAGES) ", text, re.M).start()]
    head = "\n".join(line for line in head.splitlines() if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID ")))
    pins = re.search(r"^PINS .*?^END PINS\n", text, re.M | re.S)
    with tempfile.NamedTemporaryFile("w", suffix=".def") as reduced:
        reduced.write(head + "\n" + (pins.group(0) if pins else "") + "END DESIGN\n")
        reduced.flush()
        return load_block(lefs, reduced.name)


def master_shapes(master, layer_name):
    """Shapes of a master on one layer, in the master's own coordinates."""
    shapes = [box_of(o) for o in master.getObstructions() if o.getTechLayer() and o.getTechLayer().getName() == layer_name]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() and geometry.getTechLayer().getName() == layer_name:
                    shapes.append(box_of(geometry))
    return shapes


def placed_shapes(inst, shapes):
    """Master shapes moved to the instance's place and orientation."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    orientation = inst.getOrient()
    placed = []
    for x0, y0, x1, y1 in shapes:
        if orientation in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orientation in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        if orientation not in ("R0", "MY", "MX", "R180"):
            raise SystemExit(f"{inst.getName()} is placed {orientation}, which this check does not turn")
        placed.append((x0 + left, y0 + bottom, x1 + left, y1 + bottom))
    return placed


def term_place(inst, mterm):
    """Layer and centre height of a partition pin as placed at the top."""
    for mpin in mterm.getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer and layer.getType() == "ROUTING":
                box = placed_shapes(inst, [box_of(geometry)])[0]
                return layer.getName(), box[1] + box[3]
    return None


def wire_shapes(block):
    """Every routed shape of signal and supply nets, as (net, layer, box)."""
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer and layer.getType() == "ROUTING":
                            yield net.getName(), layer, (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                else:
                    yield net.getName(), sbox.getTechLayer(), box_of(sbox)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    x, y = shape.point.getX(), shape.point.getY()
                    for part in via.getBoxes():
                        layer = part.getTechLayer()
                        if layer and layer.getType() == "ROUTING":
                            yield net.getName(), layer, (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                else:
                    yield net.getName(), shape.layer, box_of(shape.shape)


def abstract_faults(master, spans, units, inst=None):
    """M6 shapes of a partition's abstract that lie in its corridors, placed as the instance is at the top."""
    local = [(0, round(float(low) * units), master.getWidth(), round(float(high) * units)) for low, high in spans]
    shapes = master_shapes(master, "M6")
    if inst is not None:
        local, shapes = placed_shapes(inst, local), placed_shapes(inst, shapes)
    where = inst.getName() if inst is not None else master.getName()
    return [f"{where} abstract has M6 metal at y {box[1] / units:.3f}-{box[3] / units:.3f} um"
            for box in shapes if any(overlap(box, corridor) for corridor in local)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="the technology LEF first")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--floorplan", help="the flow's floorplan settings of the level (floorplan.tcl)")
    parser.add_argument("--partition-floorplans", nargs="*", default=[], help="MASTER=floorplan.tcl, at the top")
    parser.add_argument("--abstract", help="a partition's abstract LEF, once the flow has written it")
    parser.add_argument("--stage-def", help="the stage's placed DEF, whose in_* pins the front end's out_* must meet")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--utilization", default="")
    parser.add_argument("--chains", default="")
    parser.add_argument("--routing-layers", nargs=2, default=["", ""], metavar=("LOWEST", "HIGHEST"))
    parser.add_argument("--grid", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--corridor-tracks", nargs=2, type=int, required=True, metavar=("RESERVED", "BAND"))
    parser.add_argument("--channel-max", type=float, required=True)
    parser.add_argument("--aspect", nargs=2, type=float, required=True, metavar=("RATIO", "TOLERANCE"))
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--scan-flop", required=True)
    options = parser.parse_args()
    report = Report()
    partition = options.level in PARTITIONS

    # inputs
    missing = []
    for path in [options.def_path, options.limits] + options.lefs + options.libs:
        if not Path(path).is_file():
            missing.append(f"no file {path}")
    if not (options.floorplan and Path(options.floorplan).is_file()):
        missing.append(f"no floorplan settings {options.floorplan}")
    else:
        known = read_tcl_settings(options.floorplan)
        sections = ["die_width", "die_height", "macro_halo_x", "macro_halo_y", "macros"] + (["corridors"] if partition else [])
        for key in sections:
            if key not in known:
                missing.append(f"no {key} in {options.floorplan}")
    if options.abstract and not Path(options.abstract).is_file():
        missing.append(f"no abstract {options.abstract}")
    if options.level == "rvq_front" and not (options.stage_def and Path(options.stage_def).is_file()):
        missing.append(f"no stage DEF {options.stage_def}")
    for name, value in (("UTILIZATION", options.utilization), ("SCAN_CHAINS", options.chains),
                        ("MIN_ROUTING_LAYER", options.routing_layers[0]),
                        ("MAX_ROUTING_LAYER", options.routing_layers[1])):
        if not value.strip():
            missing.append(f"flow setting {name} is not set for {options.level}")
    print(f"level {options.level}")
    report.figure("placed DEF", options.def_path)
    report.figure("floorplan settings", options.floorplan)
    report.figure("limits", options.limits)
    report.figure("LEF and Liberty files", f"{len(options.lefs)} and {len(options.libs)}")
    report.figure("flow settings", f"UTILIZATION {options.utilization or '-'}, SCAN_CHAINS {options.chains or '-'}, "
                  f"routing {options.routing_layers[0] or '-'} to {options.routing_layers[1] or '-'}")
    hard_missing = [line for line in missing if not line.startswith("flow setting")]
    if hard_missing:
        report.item("inputs", missing)
        print(f"{options.level} floorplan and scan targets: FAIL (inputs missing)")
        return 1

    limits = tomllib.loads(Path(options.limits).read_text())
    db, block = load_block(options.lefs, options.def_path)
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.figure("die", f"{width / units:.3f} x {height / units:.3f} um")
    report.figure("core", f"{(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um")
    settings = read_tcl_settings(options.floorplan)

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
    cells = [inst for inst in insts if inst.getMaster().getType().startswith("CORE")]
    report.figure("instances", f"{len(cells)} standard cells, {len(macros)} macros")
    report.item("inputs", missing)

    # outline and grids
    grid_x, grid_y = round(options.grid[0] * units), round(options.grid[1] * units)
    broken = []
    if abs(float(settings["die_width"]) * units - width) > 1 or abs(float(settings["die_height"]) * units - height) > 1:
        broken.append(f"outline differs from the flow's {settings['die_width']} x {settings['die_height']} um")
    if partition:
        if width % grid_x or height % grid_y:
            broken.append(f"outline {width / units:.3f} x {height / units:.3f} um is off the "
                          f"{options.grid[0]} x {options.grid[1]} um grid, so the slots would not share tracks")
    else:
        ratio = width / height
        report.figure("unit aspect ratio", f"{ratio:.3f}")
        if abs(ratio / options.aspect[0] - 1) > options.aspect[1]:
            broken.append(f"outline {width / units:.3f} x {height / units:.3f} um is {ratio:.2f}:1, "
                          f"not within {100 * options.aspect[1]:.0f}% of {options.aspect[0]:.0f}:1")
        slots = sorted((inst for inst in macros if inst.getMaster().getName() in PARTITIONS),
                       key=lambda inst: inst.getBBox().xMin())
        if len(slots) != 5:
            broken.append(f"{len(slots)} partitions placed, expected 5")
        for inst in slots:
            x, y = inst.getLocation()
            report.figure(f"origin {inst.getName()}", f"{x / units:.3f} {y / units:.3f} um {inst.getOrient()}")
            if (x - die[0]) % grid_x or (y - die[1]) % grid_y:
                broken.append(f"{inst.getName()} origin ({x / units:.3f}, {y / units:.3f}) is off the grid")
        for west, east in zip(slots, slots[1:]):
            gap = east.getBBox().xMin() - west.getBBox().xMax()
            report.figure(f"channel {west.getName()}-{east.getName()}", f"{gap / units:.3f} um")
            if gap > options.channel_max * units or gap < 0:
                broken.append(f"channel between {west.getName()} and {east.getName()} is {gap / units:.3f} um "
                              f"(at most {options.channel_max} um)")
    report.item("outline and grids", broken)

    # macros
    broken = []
    halo_x = round(float(settings.get("macro_halo_x", 0)) * units)
    halo_y = round(float(settings.get("macro_halo_y", 0)) * units)
    report.figure("macro halo", f"{halo_x / units} x {halo_y / units} um")
    planned = {record[0]: record for record in settings.get("macros", [])}
    for inst in macros:
        x, y = inst.getLocation()
        report.figure(f"macro {inst.getName()}", f"{x / units:.3f} {y / units:.3f} um {inst.getOrient()}")
        record = planned.pop(inst.getName(), None)
        if record is None:
            broken.append(f"{inst.getName()} is not in the flow's floorplan")
            continue
        if (abs(float(record[1]) * units - x) > 1 or abs(float(record[2]) * units - y) > 1
                or record[3] != inst.getOrient()):
            broken.append(f"{inst.getName()} at ({x / units:.3f}, {y / units:.3f}) {inst.getOrient()}, "
                          f"the flow sets ({record[1]}, {record[2]}) {record[3]}")
    for name in planned:
        broken.append(f"{name} of the flow's floorplan is not placed")

    def macro_named(word):
        found = [inst for inst in macros if word in inst.getName().split(".")]
        if len(found) != 1:
            broken.append(f"expected one macro named {word}, found {len(found)}")
            return None
        return found[0]

    if options.level == "rvq_stage":
        row = [(macro_named(word), orientation) for word, orientation in STAGE_MACROS]
        if all(inst for inst, _ in row):
            for inst, orientation in row:
                if inst.getOrient() != orientation:
                    broken.append(f"{inst.getName()} is {inst.getOrient()}, expected {orientation}")
                if die[3] - inst.getBBox().yMax() > halo_y:
                    broken.append(f"{inst.getName()} top edge is {(die[3] - inst.getBBox().yMax()) / units:.3f} um "
                                  "below the north edge")
            if len({inst.getBBox().yMin() for inst, _ in row}) != 1:
                broken.append("the SRAMs are not in one row")
            order = [inst.getName() for inst, _ in sorted(row, key=lambda item: item[0].getBBox().xMin())]
            if order != [inst.getName() for inst, _ in row]:
                broken.append("west to east order is " + ", ".join(order))
    elif options.level == "rvq_front":
        for word, half in FRONT_MACROS:
            inst = macro_named(word)
            if inst:
                middle = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
                if ("west" if middle < (die[0] + die[2]) / 2 else "east") != half:
                    broken.append(f"{inst.getName()} is not in the {half} half")
    report.item("macro places and orientation", broken)

    # halos
    broken = []
    keepouts = [(inst, grown(box_of(inst.getBBox()), halo_x, halo_y)) for inst in macros]
    for inst, keepout in keepouts:
        for other in macros:
            if other is not inst and overlap(box_of(other.getBBox()), keepout):
                broken.append(f"{other.getName()} lies in the halo of {inst.getName()}")
    for cell in cells:
        box = box_of(cell.getBBox())
        for inst, keepout in keepouts:
            if overlap(box, keepout):
                broken.append(f"{cell.getName()} ({cell.getMaster().getName()}) lies in the halo of {inst.getName()}")
    report.item("macro halos", broken)

    # corridors
    m6 = tech.findLayer("M6")
    broken = []
    corridors = []
    m6_grid = [grid for grid in block.getTrackGrids() if grid.getTechLayer() == m6]
    if partition:
        offset = pitch = None
        if m6_grid and m6_grid[0].getNumGridPatternsY():
            offset, count, pitch = m6_grid[0].getGridPatternY(0)
        if pitch is None:
            broken.append("no horizontal M6 tracks in the DEF")
        reserved, band_tracks = options.corridor_tracks
        bands = round(height / grid_y)
        spans = [(round(float(low) * units), round(float(high) * units)) for low, high in settings.get("corridors", [])]
        report.figure("M6 corridors", f"{len(spans)} (one per {options.grid[1]} um band, {bands} bands)")
        firsts = set()
        for low, high in spans:
            half = m6.getWidth() // 2
            first = (low + half - die[1] - offset) / pitch if pitch else 0
            last = (high - half - die[1] - offset) / pitch if pitch else 0
            if pitch and (first != int(first) or last != int(last)):
                broken.append(f"corridor {low / units}-{high / units} um does not start and end on M6 tracks")
                continue
            first, last = int(first), int(last)
            if last - first + 1 != reserved or first // band_tracks != last // band_tracks:
                broken.append(f"corridor {low / units}-{high / units} um holds tracks {first} to {last}, "
                              f"not {reserved} consecutive tracks of one band of {band_tracks}")
            firsts.add(first % band_tracks)
            corridors.append((die[0], low, die[2], high))
        if len(spans) != bands:
            broken.append(f"{len(spans)} corridors for {bands} bands")
        if len(firsts) > 1:
            broken.append("corridors sit at different tracks in different bands: " + str(sorted(firsts)))
        obstructions = [box_of(o.getBBox()) for o in block.getObstructions()
                        if o.getBBox().getTechLayer() == m6]
        for corridor in corridors:
            if not any(o[0] <= corridor[0] and o[2] >= corridor[2] and o[1] <= corridor[1] and o[3] >= corridor[3]
                       for o in obstructions):
                broken.append(f"no M6 routing obstruction covers the corridor at {corridor[1] / units}-"
                              f"{corridor[3] / units} um")
        report.item("M6 corridor rule and keep-outs", broken)

        broken = []
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() == m6 and any(overlap(box_of(box), c) for c in corridors):
                        broken.append(f"pin {bterm.getName()} on M6 at y {box.yMin() / units:.3f} um")
        for net, layer, box in wire_shapes(block):
            if layer == m6 and any(overlap(box, c) for c in corridors):
                broken.append(f"net {net} has M6 metal at y {box[1] / units:.3f}-{box[3] / units:.3f} um")
        by_master = {}
        for inst in insts:
            master = inst.getMaster()
            if master.getName() not in by_master:
                by_master[master.getName()] = master_shapes(master, "M6")
            for box in placed_shapes(inst, by_master[master.getName()]):
                if any(overlap(box, c) for c in corridors):
                    broken.append(f"{inst.getName()} has M6 metal at y {box[1] / units:.3f}-{box[3] / units:.3f} um")
        report.item("no partition metal in the M6 corridors", broken)

        if options.abstract:
            abstract_db = odb.dbDatabase.create()
            odb.read_lef(abstract_db, options.lefs[0])
            odb.read_lef(abstract_db, options.abstract)
            master = abstract_db.findMaster(options.level)
            report.figure("abstract", options.abstract)
            broken = abstract_faults(master, settings.get("corridors", []), units) if master else \
                [f"no macro {options.level} in {options.abstract}"]
            report.item("abstract leaves the M6 corridors free", broken)
        else:
            report.figure("abstract", "not built, not checked")
    else:
        floorplans = dict(entry.split("=", 1) for entry in options.partition_floorplans)
        for inst in macros:
            master = inst.getMaster()
            if master.getName() not in PARTITIONS:
                continue
            if not Path(floorplans.get(master.getName(), "")).is_file():
                broken.append(f"no floorplan settings for {master.getName()}")
                continue
            spans = read_tcl_settings(floorplans[master.getName()]).get("corridors", [])
            broken += abstract_faults(master, spans, units, inst)
        report.item("partition abstracts leave the M6 corridors free", broken)

    # pins
    broken = []
    sides = {}
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm)
        name = bterm.getName()
        if box is None:
            broken.append(f"{name} is not placed")
            continue
        pins[name] = (box, layer)
        side = side_of(box, die)
        sides[side] = sides.get(side, 0) + 1
        wanted = expected_side(options.level, name)
        if wanted is None:
            broken.append(f"{name} has no side in the plan")
        elif side != wanted:
            broken.append(f"{name} is on the {side} edge, expected {wanted}")
    report.figure("pins by side", ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    report.item("pin sides", broken)

    broken = []
    if options.level == "rvq_stage":
        reference = {name: value for name, value in pins.items() if name.startswith("in_")}
        report.figure("aligned pairs", f"out_* against this stage's in_* ({len(reference)} pins)")
    elif options.level == "rvq_front":
        _, stage = load_pins(options.lefs, options.stage_def)
        reference = {}
        for bterm in stage.getBTerms():
            if bterm.getName().startswith("in_"):
                reference[bterm.getName()] = pin_box(bterm)
        report.figure("aligned pairs", f"out_* against the stage's in_* in {options.stage_def}")
    else:
        reference = None
        slots = sorted((inst for inst in macros if inst.getMaster().getName() in PARTITIONS),
                       key=lambda inst: inst.getBBox().xMin())
        pairs = 0
        for west, east in zip(slots, slots[1:]):
            inputs = {}
            for mterm in east.getMaster().getMTerms():
                if mterm.getName().startswith("in_"):
                    inputs[mterm.getName()] = term_place(east, mterm)
            for mterm in west.getMaster().getMTerms():
                if not mterm.getName().startswith("out_"):
                    continue
                partner = "in_" + mterm.getName()[len("out_"):]
                if partner not in inputs:
                    broken.append(f"{west.getName()}/{mterm.getName()} has no {partner} on {east.getName()}")
                    continue
                pairs += 1
                if term_place(west, mterm) != inputs[partner]:
                    broken.append(f"{west.getName()}/{mterm.getName()} and {east.getName()}/{partner} "
                                  "do not meet across the channel")
        report.figure("aligned pairs", f"{pairs} handoff bits across {max(len(slots) - 1, 0)} channels")
        if not pairs:
            broken.append("no handoff pins between the partitions")
    if reference is not None:
        outputs = [name for name in pins if name.startswith("out_")]
        for name in outputs:
            partner = "in_" + name[len("out_"):]
            if partner not in reference:
                broken.append(f"{name} has no {partner}")
                continue
            box, layer = pins[name]
            other_box, other_layer = reference[partner]
            if (box[1] + box[3]) != (other_box[1] + other_box[3]) or layer != other_layer:
                broken.append(f"{name} at y {(box[1] + box[3]) / 2 / units:.3f} um on {layer}, "
                              f"{partner} at y {(other_box[1] + other_box[3]) / 2 / units:.3f} um on {other_layer}")
        if len(outputs) != len(reference):
            broken.append(f"{len(outputs)} out_* pins against {len(reference)} in_* pins")
    report.item("handoff pin alignment", broken)

    # routing layers
    broken = []
    lowest_name, highest_name = (name.strip() for name in options.routing_layers)
    top_layer = limits.get("routing", {}).get("top_layer")
    report.figure("routing layers (flow)", f"{lowest_name or '-'} to {highest_name or '-'}")
    report.figure("top layer (limits)", top_layer or "-")
    if not top_layer:
        broken.append(f"no [routing] top_layer in {options.limits}")
    if lowest_name and highest_name:
        lowest, highest = tech.findLayer(lowest_name), tech.findLayer(highest_name)
        if lowest is None or highest is None:
            broken.append(f"unknown layer in {lowest_name} to {highest_name}")
        else:
            if lowest.getRoutingLevel() > highest.getRoutingLevel():
                broken.append(f"lowest routing layer {lowest_name} lies above the highest, {highest_name}")
            if top_layer and highest_name != top_layer:
                broken.append(f"highest routing layer is {highest_name}, the limits give {top_layer}")
            for name, (box, layer) in pins.items():
                level = tech.findLayer(layer).getRoutingLevel()
                if not lowest.getRoutingLevel() <= level <= highest.getRoutingLevel():
                    broken.append(f"pin {name} on {layer}")
            for net, layer, box in wire_shapes(block):
                if block.findNet(net).getSigType() in ("SIGNAL", "CLOCK", "RESET", "SCAN") and \
                        layer.getRoutingLevel() > highest.getRoutingLevel():
                    broken.append(f"net {net} has a wire on {layer.getName()}")
    else:
        broken.append("the flow does not set its routing layers")
    report.item("routing layers", broken)

    # utilization
    broken = []
    cell_area = sum(cell.getMaster().getWidth() * cell.getMaster().getHeight() for cell in cells)
    taps = [cell for cell in cells if cell.getMaster().getType() == "CORE_WELLTAP"]
    tap_area = sum(cell.getMaster().getWidth() * cell.getMaster().getHeight() for cell in taps)
    blocked = union_area([keepout for _, keepout in keepouts], core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    report.figure("standard-cell area", f"{cell_area / units ** 2:.1f} um2 (taps {tap_area / units ** 2:.1f} um2)")
    report.figure("macros with halos in the core", f"{blocked / units ** 2:.1f} um2")
    report.figure("core outside macros and halos", f"{free / units ** 2:.1f} um2")
    utilization = cell_area / free if free > 0 else float("inf")
    report.figure("utilization", f"{100 * utilization:.1f} %")
    if options.utilization.strip():
        target = float(options.utilization)
        report.figure("utilization target", f"{100 * target:.1f} %")
        if utilization > target:
            broken.append(f"{100 * utilization:.1f} % is above the level's {100 * target:.1f} %")
    else:
        broken.append("no utilization target")
    report.item("utilization", broken)

    # threshold mix
    logic = [cell for cell in cells if cell.getMaster().getType() == "CORE"]
    slvt = [cell for cell in logic if cell.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(len(logic), 1)
    report.figure("SLVT share", f"{len(slvt)} of {len(logic)} cells, {100 * share:.1f} %")
    report.item("SLVT share", [f"{100 * share:.1f} % is above {100 * options.slvt_max:.0f} %"]
                if share > options.slvt_max else [])

    # scan
    kinds = read_sequential_cells(options.libs)
    flops = [cell for cell in cells if kinds.get(cell.getMaster().getName()) == "ff"]
    latches = [cell for cell in cells if kinds.get(cell.getMaster().getName()) == "latch"]
    scan_flops = [cell for cell in flops if fnmatch.fnmatch(cell.getMaster().getName(), options.scan_flop)]
    report.figure("flops", f"{len(flops)}, of which {len(scan_flops)} scan flops ({options.scan_flop})")
    report.figure("latches", len(latches))
    broken = [f"{cell.getName()} is {cell.getMaster().getName()}" for cell in flops
              if not fnmatch.fnmatch(cell.getMaster().getName(), options.scan_flop)]
    broken += [f"latch {cell.getName()} is not scanned" for cell in latches]
    report.item("every flop is a scan flop", broken)

    def buffer_like(inst):
        master = inst.getMaster()
        if kinds.get(master.getName()) or master.getType() != "CORE":
            return None
        inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
        outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT" and m.getSigType() == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0].getName(), outputs[0].getName()
        return None

    def reachable(net):
        """Loads of a net, looking through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    found.append(("port", bterm.getName(), None))
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                pins = buffer_like(inst)
                if pins and iterm.getMTerm().getName() == pins[0]:
                    pending.append(inst.findITerm(pins[1]).getNet())
                else:
                    found.append(("pin", iterm.getMTerm().getName(), inst))
        return found, seen

    scan_enable = block.findBTerm("scan_en")
    broken = []
    if scan_enable is None or scan_enable.getNet() is None:
        broken.append("no scan_en port")
    else:
        _, enable_nets = reachable(scan_enable.getNet())
        for cell in scan_flops:
            net = cell.findITerm("SE").getNet()
            if net is None or net.getName() not in enable_nets:
                broken.append(f"SE of {cell.getName()} is not on scan_en")
        for cell in cells:
            if cell.getMaster().getName().startswith("ICG"):
                net = cell.findITerm("SE").getNet()
                if net is None or net.getName() not in enable_nets:
                    broken.append(f"SE of clock gate {cell.getName()} is not on scan_en")
    report.item("scan enable reaches every scan flop and clock gate", broken)

    broken = []
    scan_names = {cell.getName() for cell in scan_flops}
    chained = {}
    lengths = []
    own_chains = 0
    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                    key=lambda b: int(b.getName()[8:-1]))
    for bterm in inputs:
        index = bterm.getName()[8:-1]
        net, length, through, end = bterm.getNet(), 0, [], None
        while net is not None:
            loads, _ = reachable(net)
            links = [(kind, pin, inst) for kind, pin, inst in loads
                     if kind == "port" and pin.startswith("scan_out[")
                     or kind == "pin" and pin == "SI" and inst.getName() in scan_names
                     or kind == "pin" and inst.getMaster().getName() in PARTITIONS and pin.startswith("scan_in[")]
            if len(links) != 1:
                end = f"forks to {len(links)} places" if links else f"ends after {length} flops without reaching a scan_out"
                break
            kind, pin, inst = links[0]
            if kind == "port":
                end = pin
                break
            if pin == "SI":
                if inst.getName() in chained:
                    end = f"reaches {inst.getName()} again"
                    break
                chained[inst.getName()] = index
                length += 1
                output = inst.findITerm("QN") or inst.findITerm("Q")
                net = output.getNet()
            else:
                through.append(inst.getName())
                net = inst.findITerm("scan_out" + pin[7:]).getNet()
        if end is None:
            end = "ends at an unconnected output"
        if not end.startswith("scan_out["):
            broken.append(f"chain from {bterm.getName()} {end}")
        elif end != f"scan_out[{index}]":
            broken.append(f"chain from {bterm.getName()} ends at {end}")
        if length > options.chain_max:
            broken.append(f"chain {index} holds {length} flops, more than {options.chain_max}")
        if not through:
            own_chains += 1
            lengths.append(length)
        report.figure(f"chain {index}", f"{length} flops" + (f" here, then through {', '.join(through)}" if through else "")
                      + f", to {end}")
    unchained = [cell.getName() for cell in scan_flops if cell.getName() not in chained]
    broken += [f"{name} is on no chain" for name in unchained]
    report.figure("chains", f"{len(inputs)} scan inputs, {own_chains} own chains, longest {max(lengths, default=0)}")
    if options.chains.strip() and own_chains != int(options.chains):
        broken.append(f"{own_chains} own chains, the flow sets {options.chains}")
    report.item("scan chains", broken)

    verdict = "FAIL" if report.failed else "PASS"
    print(f"{options.level} floorplan and scan targets: {verdict} ({report.items - report.failed} of {report.items} items met)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
