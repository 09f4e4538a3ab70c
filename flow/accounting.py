#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cells

LEVELS = ("rvq_stage", "rvq_front", "rvq_top")
STAGES = ("2_4_scan", "3_1_global", "3_2_place", "4_1_cts", "5_1_grt", "5_2_route", "final")
BUFFERS = ("BUF", "INV", "HB", "CKINV")
TIES = ("TIEHI", "TIELO")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
PHYSICAL = ("FILLER", "TAPCELL")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+.*)?\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;]+);", re.M)

SYNTHESIS = "synthesis"
QN_INVERTERS = "synthesis, QN polarity inverters"
TIE_CELLS = "tie cells (TIEHI, TIELO)"
CLOCK_RULES = [
    ("clock tree (clkbuf, clkbuf_leaf, clkload)", ("4_1_cts",), "clkbuf|clkload"),
    ("clock insertion (clock_insertion)", ("4_1_cts",), "clock_insertion"),
    ("partition clock drivers (clock_driver)", ("4_1_cts",), "clock_driver"),
    ("top clock trunk, taps and their delay cells (clock_trunk, clock_tap)", ("4_1_cts",), "clock_trunk|clock_tap"),
    ("clock delay at global route (port_clock, partition_clock, clock_gate_buffer)", ("5_1_grt",),
     "port_clock|partition_clock|clock_gate_buffer"),
]
# timing-driven global placement keeps the buffers of its own repair_design, named rebuffer
RULES = CLOCK_RULES + [
    ("design repair in timing-driven placement (rebuffer)", ("3_2_place",), "rebuffer"),
    ("design repair (load_slew, max_length, fanout)", ("3_2_place", "4_1_cts", "5_1_grt"), "load_slew|max_length|fanout"),
    ("port buffers (input, output)", ("3_2_place",), "input|output"),
    ("setup repair (rebuffer, split, remap)", ("4_1_cts", "5_1_grt"), "rebuffer|split|remap"),
    ("hold repair after the tree (hold)", ("4_1_cts",), "hold"),
    ("hold repair after global routing (hold)", ("5_1_grt",), "hold"),
    ("feed buffers (feed_far)", ("3_1_global",), "feed_far"),
]
ORDER = [SYNTHESIS, QN_INVERTERS] + [rule[0] for rule in RULES[:len(CLOCK_RULES) + 3]] + [TIE_CELLS] + \
    [rule[0] for rule in RULES[len(CLOCK_RULES) + 3:]]
GROUPS = ["clock network", "registers", "synthesized logic", "polarity inverters", "repair buffers", "repair logic",
          "macros", "filler and tap cells", "macro_mw additions"]


def fail(message):
    sys.exit(f"accounting: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def read_def(path):
    components, expected = {}, None
    with open(need(path)) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif expected is not None and line.strip():
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}: unparsed line in COMPONENTS: {line.strip()}")
                components[re.sub(r"\\(.)", r"\1", match[1])] = match[2]
    if expected is None or len(components) != expected:
        fail(f"{path}: COMPONENTS announces {expected} entries, {len(components)} read")
    return components


def read_netlist(path):
    text = need(path).read_text()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master not in cells.KEYWORDS:
            pins = {pin: [net.strip().lstrip("\\") for net in connection.strip("{}").split(",") if net.strip() and "'" not in net]
                    for pin, connection in PIN.findall(body)}
            instances[name.lstrip("\\")] = (master, pins)
    ports = {name.strip().lstrip("\\"): direction for direction, names in PORT.findall(text) for name in names.split(",")}
    if not instances:
        fail(f"{path}: no cell instances read")
    return instances, ports


def read_outputs(lef_paths):
    outputs, macro, pin = defaultdict(set), None, None
    for path in lef_paths:
        for words in map(str.split, open(path)):
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def origin(name, master, stage, qn_inverters):
    if master.startswith(TIES):
        return TIE_CELLS
    if stage == SYNTHESIS:
        return QN_INVERTERS if name in qn_inverters else SYNTHESIS
    for label, stages, pattern in RULES:
        if stage in stages and re.match(rf"(?:{pattern})(?![a-z])", name):
            return label
    prefix = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return f"other: {prefix[0]}* new at {stage}" if prefix else f"unknown, new at {stage}"


# an instance dates from the earliest stage after which it is present in every netlist to the end
def first_stages(level_dir, synthesized, final):
    present = [synthesized] + [set(read_def(level_dir / f"{stage}.def")) for stage in STAGES[:-1]] + [set(final)]
    stages = {}
    for name in final:
        index = len(present) - 1
        while index > 0 and name in present[index - 1]:
            index -= 1
        stages[name] = ((SYNTHESIS,) + STAGES)[index]
    return stages


def power_group(master, label, stage, macros):
    if master.startswith(PHYSICAL):
        return "filler and tap cells"
    if master in macros:
        return "macros"
    if master.startswith("ICG") or label in [rule[0] for rule in CLOCK_RULES]:
        return "clock network"
    if master.startswith(SEQUENTIAL):
        return "registers"
    if label == QN_INVERTERS:
        return "polarity inverters"
    if stage == SYNTHESIS:
        return "synthesized logic"
    return "repair buffers" if master.startswith(BUFFERS + TIES) else "repair logic"


def hold_chains(netlist, outputs, macros):
    instances, ports = netlist
    loads, drivers = defaultdict(list), {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for net in set(loads) | set(drivers):
        port = re.sub(r"\[\d+\]$", "", net)
        if ports.get(port) == "input":
            drivers[net] = ("port", port)
        elif port in ports:
            loads[net].append(("port", port))
    hold = {name for name, (master, _) in instances.items() if re.match(r"hold\d", name) and master.startswith(BUFFERS)}

    # plain buffers are looked through, so a chain ends and starts at the logic that they carry
    def passes(name):
        return name != "port" and (name in hold or instances[name][0].startswith("BUF"))

    def kind(name, pin):
        if name == "port":
            return f"{ports[pin]} port"
        master = instances[name][0]
        if master in LEVELS:
            return "partition pin"
        if master in macros:
            return "SRAM pin"
        if master.startswith(SEQUENTIAL):
            return f"flop {pin}"
        if master.startswith("ICG"):
            return f"clock gate {pin}"
        source = drivers.get(instances[name][1].get("A", [""])[0])
        return "flop QN (inverted)" if master.startswith("INV") and source and kind(*source) == "flop QN" else "other logic"

    ends, starts, covered = Counter(), Counter(), 0
    for head in hold:
        net = instances[head][1]["A"][0]
        if drivers.get(net, ("port",))[0] in hold:
            continue
        while net in drivers and passes(drivers[net][0]):
            net = instances[drivers[net][0]][1]["A"][0]
        blocks = [load for load in loads[net] if load[0] != "port" and instances[load[0]][0] in macros]
        start = kind(*drivers[net]) if net in drivers else kind(*blocks[0]) if blocks else "undriven"

        # a hold buffer counts with the chain only if hold buffers alone lead to it from the head
        found, stack, seen, members = set(), [(head, True, "")], set(), 0
        while stack:
            cell, direct, through = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            members += direct
            for name, pin in loads[instances[cell][1]["Y"][0]]:
                if passes(name):
                    stack.append((name, direct and name in hold, through))
                elif name != "port" and instances[name][0].startswith("INV") and not through:
                    stack.append((name, False, " (inverted)"))
                else:
                    found.add(kind(name, pin) + through)
        for counter, key in ((ends, ", ".join(sorted(found)) or "no load"), (starts, start)):
            counter[key] += 1
            counter[key, "cells"] += members
        covered += members
    if covered != len(hold):
        fail(f"hold chains cover {covered} of {len(hold)} hold buffers")
    return ends, starts, len(hold)


def account(level, options, sizes, outputs):
    level_dir = options.build / level
    macro_mw = tomllib.loads(need(options.config / f"{level}.common.toml").read_text()).get("power", {}).get("macro_mw", {})
    macros = set(macro_mw) | set(LEVELS)
    synthesized = read_netlist(level_dir / "synth.v")[0]
    qn_nets = {net for master, pins in synthesized.values() if master.startswith(("DFFHQN", "SDFH")) for net in pins.get("QN", [])}
    qn_inverters = {name for name, (master, pins) in synthesized.items()
                    if master.startswith(("INV", "CKINV")) and set(pins.get("A", [])) & qn_nets}
    final = read_def(level_dir / "final.def")
    stages = first_stages(level_dir, set(synthesized), final)
    labels = {name: origin(name, master, stages[name], qn_inverters) for name, master in final.items()}

    counts, areas, ties = Counter(), Counter(), Counter()
    for name, master in final.items():
        if master.startswith(PHYSICAL) or master in macros:
            continue
        if master not in sizes:
            fail(f"{level}: no LEF size for {master}")
        for label in ["all cells"] + ([labels[name]] if master.startswith(BUFFERS + TIES) else []):
            counts[label] += 1
            areas[label] += sizes[master][0] * sizes[master][1]
        if master.startswith(TIES):
            ties[stages[name]] += 1

    groups, partitions, clock, read = defaultdict(Counter), Counter(), [], 0
    with open(need(options.signoff / level / "power" / "instances.tsv")) as tsv:
        rows = csv.DictReader(tsv, delimiter="\t")
        if tuple(rows.fieldnames or ()) != POWER_COLUMNS:
            fail(f"{level}: instances.tsv has columns {rows.fieldnames}, expected {POWER_COLUMNS}")
        for row in rows:
            name, master = row["instance"], row["cell"]
            if final.get(name) != master:
                fail(f"{level}: power row {name} ({master}) is not in final.def as such")
            read += 1
            if master in LEVELS:
                partitions[master] += 1
                continue
            kind = power_group(master, labels[name], stages[name], macros)
            if kind == "clock network":
                clock.append((name, master, *(1e3 * float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))))
            group = groups[kind]
            group["cells"] += 1
            group["dynamic"] += 1e3 * (float(row["internal_w"]) + float(row["switching_w"]))
            group["leakage"] += 1e3 * float(row["leakage_w"])
            group["total"] += 1e3 * float(row["total_w"])
            if master in macro_mw:
                groups["macro_mw additions"]["cells"] += 1
                groups["macro_mw additions"]["total"] += macro_mw[master]
    if read != len(final):
        fail(f"{level}: instances.tsv holds {read} of the {len(final)} instances of final.def")
    return dict(counts=counts, areas=areas, ties=ties, groups=groups, partitions=partitions, clock=clock,
                own=sum(group["total"] for group in groups.values()),
                chains=hold_chains(read_netlist(level_dir / "final.v"), outputs, macros))


def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(headers))]
    lines = ["  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in rows]
    border = "  ".join("=" * width for width in widths)
    print("\n".join([border, lines[0], border] + lines[1:] + [border, ""]))


def section(title, mark, text=""):
    print(f"{title}\n{mark * len(title)}\n" + (f"\n{text}\n" if text else ""))


def print_buffers(levels, reports):
    section("Routed buffers and inverters", "-",
            "Cells of the final routed layout in their final size, each counted at the stage from which it stayed to the "
            "end. Buffers are the BUF, INV, HB and CKINV cells, counted with the tie cells. Filler and tap cells, SRAMs "
            "and partitions are left out of every count and area.")
    labels = ORDER + sorted({label for data in levels.values() for label in data["counts"]} - set(ORDER) - {"all cells"})
    rows = [[label] + [value for data in levels.values() for value in (data["counts"][label], f"{data['areas'][label]:.2f}")]
            for label in labels + ["all cells"]]
    table(["origin"] + [f"{level} {unit}" for level in levels for unit in ("cells", "um2")], rows)
    for level, data in levels.items():
        listed = sum(data["counts"][label] for label in labels)
        buffers = sum(data["counts"].values()) - data["counts"]["all cells"]
        placed = reports[level]["placed_cells"]
        print(f"* {level}: the rows add up to {listed} of the {buffers} buffers, inverters and ties in final.def, "
              f"and all cells to {data['counts']['all cells']} against placed_cells {placed}; tie cells by first stage: "
              + (", ".join(f"{stage} {count}" for stage, count in sorted(data["ties"].items())) or "none"))
        if listed != buffers or data["counts"]["all cells"] != placed:
            fail(f"{level}: buffer or cell counts do not add up")
    print()


def print_power(levels, reports):
    section("Power at the workload", "-",
            "Typical corner, from each level's own sign-off run, with dynamic power as internal plus switching. The clock "
            "network holds the tree's buffers and the clock gates. Synthesized logic includes synthesis's own buffers and "
            "inverters, and repair logic holds the gates rebuilt by setup repair. Sign-off adds macro_mw to each SRAM.")
    for level, data in levels.items():
        rows = []
        for group in GROUPS:
            values = data["groups"].get(group)
            if not values:
                rows.append([group, "none", "–", "–", "–", "–"])
                continue
            split = ("–", "–") if group == "macro_mw additions" else (f"{values['dynamic']:.3f}", f"{values['leakage']:.4f}")
            rows.append([group, values["cells"], *split, f"{values['total']:.3f}", f"{100 * values['total'] / data['own']:.1f}"])
        section(level, "~")
        table(["group", "cells", "dynamic mW", "leakage mW", "total mW", "share %"],
              rows + [["level", "", "", "", f"{data['own']:.3f}", "100.0"]])

    for level, data in levels.items():
        figures = reports[level]
        added = data["groups"]["macro_mw additions"]["total"]
        inside = sum(count * reports[master]["power_mw"] for master, count in data["partitions"].items())
        difference = data["own"] + inside - figures["power_mw"]
        print(f"* {level}: instances.tsv {data['own'] - added:.3f} mW + macro_mw {added:.3f} mW + partitions {inside:.3f} mW "
              f"= {data['own'] + inside:.3f} mW against power_mw {figures['power_mw']:.3f} mW, off by {difference:+.4f} mW; "
              f"clock_power_mw {figures['clock_power_mw']:.3f}, sequential_power_mw {figures['sequential_power_mw']:.3f}")
        if abs(difference) > 0.05:
            fail(f"{level}: power does not reconcile with report.json, off by {difference:+.4f} mW")
    print()
    if set(levels) != set(LEVELS):
        print("The unit needs all three levels, so its table is left out.\n")
        return

    copies = dict(levels["rvq_top"]["partitions"], rvq_top=1)
    unit, total = sum(copies[level] * levels[level]["own"] for level in LEVELS), reports["rvq_top"]["power_mw"]
    if abs(unit - total) > 0.1:
        fail(f"unit power {unit:.3f} mW does not match the top's power_mw {total:.3f} mW")
    print(f"The unit is {copies['rvq_stage']} x rvq_stage + {copies['rvq_front']} x rvq_front + the top's own cells, "
          f"{unit:.3f} mW against the top's power_mw of {total:.3f} mW. "
          f"One rvq_stage is {100 * levels['rvq_stage']['own'] / unit:.1f} % of the unit.\n")
    rows = []
    for group in GROUPS:
        values = [copies[level] * levels[level]["groups"][group]["total"] for level in LEVELS]
        rows.append([group] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}", f"{100 * sum(values) / unit:.1f}"])
    shares = [f"{100 * copies[level] * levels[level]['own'] / unit:.1f}" for level in LEVELS]
    table(["group, mW", f"{copies['rvq_stage']} x rvq_stage", "rvq_front", "rvq_top own", "unit", "share %"],
          rows + [["share of the unit %"] + shares + ["100.0", ""]])


# the parts of a top clock drawn as a trunk (specification, Clock structure of release 1.4), by instance name
CLOCK_PARTS = [
    ("partition trunk and drivers", r"clock_trunk_partition|clock_driver"),
    ("register trunk (nodes, root delay cells, tap bridges)", r"clock_trunk_register|clock_tap_bridge"),
    ("front end chain", r"clock_trunk_"),
    ("port taps: tap buffers", r"clock_tap_buffer_.*ports"),
    ("port taps: delay cells", r"clock_tap_delay_.*ports"),
    ("port taps: leaf trees", r"clk(buf|load).*clock_tap_.*ports"),
    ("register taps: tap buffers", r"clock_tap_buffer_"),
    ("register taps: delay cells", r"clock_tap_delay_"),
    ("register taps: leaf trees", r"clk(buf|load).*clock_tap_"),
    ("trees behind clock gates", r"clk(buf|load)"),
    ("clock gates", r"ICG"),
]


def print_clock(levels):
    for level, data in levels.items():
        if not any(name.startswith("clock_trunk_") for name, *_ in data["clock"]):
            continue
        section(f"{level} clock network by part", "~",
                "Cell is the cells' internal power and net the switching power of the nets that they drive, wire and "
                "load pins together. The registers' own clock pins count with the registers, not here.")
        parts, taps = defaultdict(Counter), defaultdict(Counter)
        for name, master, internal, switching, leakage in data["clock"]:
            part = next((label for label, pattern in CLOCK_PARTS if re.match(pattern, name if label != "clock gates" else master)),
                        None)
            if part is None:
                fail(f"{level}: clock network cell {name} ({master}) belongs to no part")
            for counter in [parts[part]] + ([taps[re.sub(r"_\d+$", "", name[len("clock_tap_delay_"):])]]
                                            if name.startswith("clock_tap_delay_") else []):
                counter["cells"] += 1
                counter["cell"] += internal
                counter["net"] += switching + leakage
        total = sum(part["cell"] + part["net"] for part in parts.values())
        rows = [[label, parts[label]["cells"], f"{parts[label]['cell']:.3f}", f"{parts[label]['net']:.3f}",
                 f"{parts[label]['cell'] + parts[label]['net']:.3f}", f"{100 * (parts[label]['cell'] + parts[label]['net']) / total:.1f}"]
                for label, _ in CLOCK_PARTS if parts[label]["cells"]]
        table(["part", "cells", "cell mW", "net mW", "total mW", "share %"],
              rows + [["clock network", sum(part["cells"] for part in parts.values()), "", "", f"{total:.3f}", "100.0"]])
        table(["tap", "delay cells", "mW"], [[tap, taps[tap]["cells"], f"{taps[tap]['cell'] + taps[tap]['net']:.3f}"]
                                             for tap in sorted(taps)])


def print_chains(levels):
    section("Hold buffer chains", "-",
            "A chain runs from a hold buffer with any other driver through the hold buffers behind it in final.v. It is "
            "counted by the pins that it ends on and by its driver, through plain buffers and, where marked, one inverter.")
    for level, data in levels.items():
        ends, starts, hold = data["chains"]
        section(f"{level}, {hold} hold buffers", "~")
        for title, counter in (("ends on", ends), ("starts at", starts)):
            keys = sorted((key for key in counter if isinstance(key, str)), key=lambda key: (-counter[key], key))
            table([title, "chains", "buffers"], [[key, counter[key], counter[key, "cells"]] for key in keys])


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="routed buffers by origin and power at the workload by group")
    parser.add_argument("--build", type=Path, required=True, help="build folder, one folder per level")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output, one folder per level")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--config", type=Path, default=Path(__file__).resolve().parent.parent / "signoff",
                        help="folder of the sign-off configurations")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    options = parser.parse_args()

    lefs = [need(options.platform / "lef" / name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]]
    sizes, outputs = cells.read_sizes(lefs), read_outputs(lefs)
    reports = {level: json.loads(need(options.signoff / level / "report.json").read_text())["figures"] for level in LEVELS}
    levels = {level: account(level, options, sizes, outputs) for level in options.levels}

    section("Buffers and power by origin", "=", f"Generated by flow/accounting.py from {options.build} and {options.signoff}.")
    print_buffers(levels, reports)
    print_power(levels, reports)
    print_clock(levels)
    print_chains(levels)
    print(f"accounting: {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
