"""Pin places of a level, as a list of {port layer x y} for flow/pins.tcl.

Handoff bit i of in_* and of out_* lies at the same y on M4 in every partition, so that each
crossing of a channel is a straight wire.
"""

import argparse
import json
import re

import unit

# first pin height in um, and steps between pins in M4 tracks
HANDOFF_FIRST_Y = 4.32
HANDOFF_STEP = 2
BROADCAST_GAP = 3.0
BROADCAST_STEP = 2
# the stream and vector pins spread over most of the partition height, so the top's ingress and
# packer logic beside them spreads too rather than crowding the corner above the south strip
FRONT_INPUT_STEP = 6


def read_ports(netlist_path, top):
    """Ports of the top module as (name, direction, width)."""
    with open(netlist_path) as netlist:
        text = netlist.read()
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    ports = []
    for direction, bus, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M):
        width = 1
        if bus:
            high, low = map(int, re.findall(r"\d+", bus))
            width = high - low + 1
        ports.append((name, direction, width))
    return ports


def bits(ports, name):
    width = dict((port, size) for port, _, size in ports)[name]
    return [name] if width == 1 and name not in ("scan_in", "scan_out") else [f"{name}[{i}]" for i in range(width)]


def handoff_order(prefix):
    order = [f"{prefix}_{name}" for name in ("start", "first", "kv", "set", "valid")]
    order += [f"{prefix}_scale[{i}]" for i in range(16)]
    order += [f"{prefix}_beams[{i}]" for i in range(464)]
    return order


def column(names, first_y, step_tracks, x, layer="M4"):
    placed = []
    y = unit.m4_track(first_y)
    for name in names:
        placed.append((name, layer, x, round(y, 4)))
        y += step_tracks * unit.M4_PITCH
    return placed, y


def south_edge(width, chains):
    strip = width / chains
    placed = []
    for chain in range(chains):
        placed.append((f"scan_in[{chain}]", "M5", round(unit.m5_track(chain * strip + strip / 4), 4), 0.0))
        placed.append((f"scan_out[{chain}]", "M5", round(unit.m5_track(chain * strip + 3 * strip / 4), 4), 0.0))
    middle = width / 2
    for name, offset in (("clk", 0.0), ("scan_en", -1.0), ("rst_n", 1.0)):
        placed.append((name, "M5", round(unit.m5_track(middle + offset), 4), 0.0))
    return placed


def top_pins(options, floorplan):
    """The unit: streams west and east, clock, reset and every chain end on the south edge below its partition."""
    width = floorplan["width"]
    placed = []
    stream_in = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"] + [f"s_axis_tuser[{i}]" for i in range(12)]
    stream_in += [f"s_axis_tdata[{i}]" for i in range(256)]
    stream_out = ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"] + [f"m_axis_tdata[{i}]" for i in range(256)]
    first_y = unit.SOUTH_STRIP + HANDOFF_FIRST_Y
    placed += column(stream_in, first_y, FRONT_INPUT_STEP, 0.0)[0]
    placed += column(stream_out, first_y, FRONT_INPUT_STEP, width)[0]

    # chain ends of each partition lie straight below the partition's own
    chains = {"u_front": (64, "rvq_front")}
    chains.update({f"u_stage{index}": (16 * (index - 1), "rvq_stage") for index in range(1, 5)})
    for instance, (first_chain, level) in chains.items():
        x0 = floorplan["partitions"][instance][0]
        with open(options.partition_pins[level]) as pins:
            inner = json.load(pins)
        for name, (layer, x, y) in inner.items():
            found = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
            if found:
                placed.append((f"scan_{found.group(1)}[{first_chain + int(found.group(2))}]", "M5", round(x0 + x, 4), 0.0))

    # the top's own chains: four in the west strip and four in the east strip
    west = [unit.WEST_STRIP * (index + 0.5) / 4 for index in range(4)]
    east = [width - unit.EAST_STRIP + unit.EAST_STRIP * (index + 0.5) / 4 for index in range(4)]
    for chain, x in zip(range(72, 80), west + east):
        placed.append((f"scan_in[{chain}]", "M5", round(unit.m5_track(x - 0.6), 4), 0.0))
        placed.append((f"scan_out[{chain}]", "M5", round(unit.m5_track(x + 0.6), 4), 0.0))

    middle = width / 2
    for name, offset in (("clk", 0.0), ("scan_en", -1.0), ("rst_n", 1.0)):
        placed.append((name, "M5", round(unit.m5_track(middle + offset), 4), 0.0))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-pins", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    options.partition_pins = dict(zip(("rvq_stage", "rvq_front"), options.partition_pins))

    with open(options.floorplan) as plan:
        floorplan = json.load(plan)
    width = floorplan["width"]
    ports = read_ports(options.netlist, options.top)
    names = {bit for name, _, _ in ports for bit in bits(ports, name)}

    if options.level == "rvq_top":
        write(options, top_pins(options, floorplan), names)
        return

    placed = south_edge(width, options.chains)
    east, _ = column(handoff_order("out"), HANDOFF_FIRST_Y, HANDOFF_STEP, width)
    placed += east
    if options.level == "rvq_stage":
        west, top_y = column(handoff_order("in"), HANDOFF_FIRST_Y, HANDOFF_STEP, 0.0)
        broadcast = ["cb_write", "cb_set", "cb_kv"] + [f"cb_pair[{i}]" for i in range(7)]
        broadcast += [f"cb_even[{i}]" for i in range(64)] + [f"cb_odd[{i}]" for i in range(64)]
        more, top_y = column(broadcast, top_y + BROADCAST_GAP, BROADCAST_STEP, 0.0)
        placed += west + more
    else:
        vector = ["vec_valid", "vec_ready", "vec_last", "vec_kv", "vec_set", "issue_credit", "issue_taken"]
        vector += [f"vec_data[{i}]" for i in range(256)]
        west, top_y = column(vector, HANDOFF_FIRST_Y, FRONT_INPUT_STEP, 0.0)
        placed += west
    if top_y > floorplan["macro_bottom"]:
        raise SystemExit(f"west pins reach y {top_y:.3f}, above the memory row at {floorplan['macro_bottom']:.3f}")

    write(options, placed, names)


def write(options, placed, names):
    given = {name for name, _, _, _ in placed}
    if given != names:
        raise SystemExit(f"ports without a place: {sorted(names - given)[:8]}; places without a port: {sorted(given - names)[:8]}")

    with open(f"{options.out}/pins.tcl", "w") as out:
        out.write("set pins {\n")
        for name, layer, x, y in placed:
            out.write(f"  {{{{{name}}} {layer} {x} {y}}}\n")
        out.write("}\n")
    with open(f"{options.out}/pins.json", "w") as out:
        json.dump({name: [layer, x, y] for name, layer, x, y in placed}, out, indent=0)


if __name__ == "__main__":
    main()
