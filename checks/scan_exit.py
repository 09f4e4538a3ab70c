"""Leaving scan test with the stage codebooks kept, in a four-state gate-level simulation of the unit."""

import argparse
import fnmatch
import random
import re
import sys
import time
from pathlib import Path

import gatelevel
import scan_chains

CHECKS = Path(__file__).resolve().parent
MACRO = "fakeram_256x64"
WORDS = 256
ZERO_KINDS = ("write-enable", "reset-path")


def reference(path):
    parts = []
    for part in path.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} ")
    return "scan_exit_tb.dut.level." + ".".join(parts)


def is_flop(design, index, scan_flop):
    return fnmatch.fnmatch(design.leaves[index][1], scan_flop)


def reset_path(design, scan_flop):
    """Registers that hold the rst_n pin delayed: reached from it through links and register to
    register, each with the value that asserts it."""
    registers = {}
    queue = [(design.port_nets["rst_n"], 0, 0)]
    seen = set()
    while queue:
        net, inverted, depth = queue.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for index, pin in design.loads.get(net, []):
            cell = design.leaves[index][2]
            if is_flop(design, index, scan_flop):
                if pin == "D" and index not in registers:
                    registers[index] = (inverted, depth + 1)
                    queue.append((design.pin_net(index, "QN"), not inverted, depth + 1))
            elif cell.link and pin == cell.link[0]:
                queue.append((design.pin_net(index, cell.link[1]), inverted ^ cell.link[2], depth))
    return registers


def fanout_registers(design, index, scan_flop):
    """Registers whose D input depends on a register through logic alone."""
    reached = set()
    queue = [design.pin_net(index, "QN")]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            path, master, cell, pins = design.leaves[load]
            if is_flop(design, load, scan_flop):
                if pin == "D":
                    reached.add(load)
            elif master != MACRO:
                for output, kind in cell.ports.items():
                    if kind == "output" and pins.get(output):
                        queue.append(design.find(pins[output][0]))
    return reached


def fanin_sources(design, index, pin, scan_flop):
    """Registers and ports that a macro pin depends on through logic and clock gates."""
    sources = set()
    queue = [design.pin_net(index, pin)]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in design.drivers:
            raise scan_chains.NetlistError(f"{design.leaves[index][0]}.{pin}: a net of its input cone has no driver")
        driver, output = design.drivers[net]
        if driver < 0:
            sources.add(output)
            continue
        path, master, cell, pins = design.leaves[driver]
        if is_flop(design, driver, scan_flop) or master == MACRO:
            sources.add(path)
            continue
        for name, kind in cell.ports.items():
            if kind == "input" and pins.get(name):
                queue.append(design.find(pins[name][0]))
    return sources


def hexadecimal(bits):
    width = len(bits)
    value = 0
    for bit in reversed(bits):
        value = (value << 1) | bit
    return f"{width}'h{value:x}"


def setup_text(level, chains, macros, loads, words, expected, options):
    longest = max(len(entries) for entries in chains)
    cycles = len(loads[0])
    lines = ["`timescale 1ns / 1ps", "", "package exit_setup;",
             f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int LONGEST = {longest};",
             f"  localparam int LOAD_CYCLES = {cycles};",
             f"  localparam int RESET_CYCLES = {options.reset_cycles};",
             f"  localparam int IDLE_CYCLES = {options.idle_cycles};",
             f"  localparam bit PRELOAD_AFTER_SHIFT = 1'b{int(options.preload == 'after-shift')};",
             f"  localparam int MACROS = {len(macros)};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(entries)) for entries in chains)}}};"]
    for name, load in (("FIRST_LOAD", loads[0]), ("LAST_LOAD", loads[1])):
        values = ",\n    ".join(hexadecimal(bits) for bits in load)
        lines.append(f"  localparam logic [CHAINS-1:0] {name} [LOAD_CYCLES] = '{{\n    {values}}};")
    values = ",\n    ".join(hexadecimal([0] + [1 - value for value in chain_values] + [0] * (longest - len(chain_values)))
                            for chain_values in expected)
    lines.append(f"  localparam logic [LONGEST:0] EXPECTED_QN [CHAINS] = '{{\n    {values}}};")
    rows = []
    for macro_words in words:
        rows.append("'{" + ", ".join(f"64'h{word:016x}" for word in macro_words) + "}")
    lines.append(f"  localparam logic [63:0] WORDS [MACROS][{WORDS}] = '{{\n    " + ",\n    ".join(rows) + "};")
    names = ", ".join(f'"{path}"' for path, _ in macros)
    lines.append(f"  localparam string MACRO_NAMES [MACROS] = '{{{names}}};")
    lines += ["endpackage", ""]

    ports = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
             ("input", "scan_in", len(chains)), ("output", "scan_out", len(chains)),
             ("output", "s_axis_tready", 1), ("output", "m_axis_tvalid", 1)]
    lines.append(gatelevel.wrapper(level, ports))

    access = ["module exit_access;", "  import exit_setup::*;", "",
              "  int writes [MACROS];", "  int first_write [MACROS];", "  int unknown [MACROS];", ""]
    # the memories are written from outside the model's always_ff, which the simulator accepts with a warning
    access.append("  task automatic preload();")
    access.append(f"    for (int word = 0; word < {WORDS}; word++) begin")
    for number, (path, _) in enumerate(macros):
        access.append(f"      {reference(path)}.memory[word] = WORDS[{number}][word];")
    access += ["    end", "  endtask", ""]
    access.append("  task automatic compare(output int total, output int failed_macros);")
    access.append("    int changed [MACROS];")
    access.append("    changed = '{default: 0};")
    access.append(f"    for (int word = 0; word < {WORDS}; word++) begin")
    for number, (path, _) in enumerate(macros):
        access.append(f"      changed[{number}] += int'({reference(path)}.memory[word] !== WORDS[{number}][word]);")
    access += ["    end",
               "    total = 0;",
               "    failed_macros = 0;",
               "    for (int macro = 0; macro < MACROS; macro++) begin",
               "      total += changed[macro];",
               "      failed_macros += int'(changed[macro] > 0);",
               "      if (changed[macro] > 0 && writes[macro] > 0) begin",
               "        $display(\"codebook %s: %0d words changed, %0d capture edges write it, the first is edge %0d\",",
               "                 MACRO_NAMES[macro], changed[macro], writes[macro], first_write[macro]);",
               "      end else if (changed[macro] > 0) begin",
               "        $display(\"codebook %s: %0d words changed, before the capture edges\", MACRO_NAMES[macro], changed[macro]);",
               "      end",
               "    end",
               "  endtask", ""]
    access.append("  task automatic check_registers(output int failures);")
    access.append("    failures = 0;")
    for number, entries in enumerate(chains):
        pad = longest - len(entries)
        terms = [f"{reference(entry.register)}.QN" for entry in reversed(entries)]
        concat = ", ".join(([f"{pad}'b0"] if pad else []) + terms + ["1'b0"])
        access.append(f"    compare_chain({number}, {{{concat}}}, failures);")
    access += ["  endtask", "",
               "  task automatic compare_chain(input int chain, input logic [LONGEST:0] seen, inout int failures);",
               "    for (int position = 1; position <= LENGTH[chain]; position++) begin",
               "      if (seen[position] !== EXPECTED_QN[chain][position]) begin",
               "        if (failures < 20) begin",
               "          $display(\"register at chain %0d position %0d: QN %b after the last load, the map gives %b\",",
               "                   chain, position, seen[position], EXPECTED_QN[chain][position]);",
               "        end",
               "        failures++;",
               "      end",
               "    end",
               "  endtask", ""]
    # each macro's enables are sampled between edges, when they are settled for the next capture edge
    access += ["  initial begin",
               "    writes = '{default: 0};",
               "    first_write = '{default: 0};",
               "    unknown = '{default: 0};",
               "  end", "",
               "  always @(negedge scan_exit_tb.clk) begin",
               "    #2;",
               "    if (scan_exit_tb.capture) begin"]
    for number, (path, _) in enumerate(macros):
        pins = f"{{{reference(path)}.ce_in, {reference(path)}.we_in}}"
        access += [f"      if ($isunknown({pins})) begin",
                   f"        unknown[{number}]++;",
                   f"      end else if ({pins} == 2'b11) begin",
                   f"        writes[{number}]++;",
                   f"        if (first_write[{number}] == 0) first_write[{number}] = scan_exit_tb.capture_edge + 1;",
                   "      end"]
    access += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines + access)


def last_load(chains, cycles, zero, generator):
    """Bits for scan_in, cycle by cycle, that leave every listed register at its value and the rest at random."""
    load = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    expected = []
    for chain, entries in enumerate(chains):
        values = []
        for entry in entries:
            value = zero[entry.register] if entry.register in zero else generator.getrandbits(1)
            load[cycles - entry.position][chain] = value ^ int(entry.inverted)
            values.append(value)
        expected.append(values)
    return load, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="rvq_top")
    gatelevel.add_netlist_arguments(parser)
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--spare-flops", default="", help="instance names of spare flops, which are on no chain; a word with a leading ! takes names out")
    parser.add_argument("--map", required=True, help="chain map of the same netlists")
    parser.add_argument("--preload", choices=("start", "after-shift"), required=True,
                        help="after-shift where the shift itself writes the codebooks")
    parser.add_argument("--zero", nargs="+", choices=ZERO_KINDS + ("none",), default=list(ZERO_KINDS),
                        help="registers that the last load sets to their safe value, the rest are random")
    parser.add_argument("--expect", choices=("kept", "written"), default="kept")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--idle-cycles", type=int, required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    name = "scan exit" if options.expect == "kept" else "scan exit fault"
    options.zero = [kind for kind in options.zero if kind != "none"]

    if not gatelevel.inputs_present(options, name):
        return 1
    if not Path(options.map).is_file():
        print(f"FAIL  input: no chain map {options.map}")
        print(f"{options.level} {name}: FAIL (inputs missing)")
        return 1

    # netlist
    try:
        design = scan_chains.load_design(options.netlists, options.cell_models, options.macro_models, options.level)
        chains = scan_chains.read_map(options.map)
    except (scan_chains.NetlistError, ValueError) as error:
        print(f"FAIL  {error}")
        print(f"{options.level} {name}: FAIL")
        return 1
    place = {entry.register: entry for entries in chains for entry in entries}
    flops = {path for path, master, _, _ in design.leaves if fnmatch.fnmatch(master, options.scan_flop)
             and not gatelevel.name_matches(path, options.spare_flops)}
    if flops != set(place):
        print(f"FAIL  the chain map {options.map} does not list the netlists' {len(flops)} scan flops")
        print(f"{options.level} {name}: FAIL")
        return 1
    macros = [(path, index) for index, (path, master, _, _) in enumerate(design.leaves) if master == MACRO]
    print(f"  {len(chains)} chains, {len(flops)} scan flops, {len(macros)} {MACRO} macros")
    if not macros:
        print(f"FAIL  no {MACRO} in the netlists")
        print(f"{options.level} {name}: FAIL")
        return 1

    # registers behind the macro enables
    zero = {}
    for path, index in macros:
        sources = {}
        for pin in ("ce_in", "we_in", "clk"):
            found = fanin_sources(design, index, pin, options.scan_flop)
            sources[pin] = sorted(source for source in found if source not in ("clk",))
        print(f"  {path}: we_in from {', '.join(sources['we_in'])}; ce_in from {', '.join(sources['ce_in'])}; "
              f"clock gate from {', '.join(sources['clk'])}")
        registers = [source for source in sources["we_in"] if source in place]
        if not registers:
            print(f"FAIL  {path}.we_in depends on no scan register")
            print(f"{options.level} {name}: FAIL")
            return 1
        if "write-enable" in options.zero:
            zero.update({register: 0 for register in registers})

    # reset path
    path_registers = reset_path(design, options.scan_flop)
    if not path_registers:
        print("FAIL  rst_n reaches no register")
        print(f"{options.level} {name}: FAIL")
        return 1
    print(f"  reset path: {len(path_registers)} registers from the rst_n pin")
    for index, (inverted, depth) in sorted(path_registers.items(), key=lambda item: (item[1][1], design.leaves[item[0]][0])):
        path = design.leaves[index][0]
        users = [load for load in fanout_registers(design, index, options.scan_flop) if load not in path_registers]
        entry = place[path]
        print(f"    {path}: register {depth} from the pin, asserted at {int(inverted)}, chain {entry.chain} position "
              f"{entry.position}, {'inverted' if entry.inverted else 'true'}; {len(users)} other registers take it through logic")
        if "reset-path" in options.zero:
            zero[path] = int(inverted)
    print(f"  registers set by the last load: {len(zero)} ({', '.join(options.zero) if options.zero else 'none, all random'})")

    # simulation of each seed
    top = gatelevel.read_modules([options.netlists[0]]).get(options.level)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    models = gatelevel.cell_models(options.cell_models, work / "cells")
    longest = max(len(entries) for entries in chains)
    verdicts = []
    for seed in options.seeds:
        generator = random.Random(seed)
        words = [[generator.getrandbits(64) for _ in range(WORDS)] for _ in macros]
        first = [[generator.getrandbits(1) for _ in chains] for _ in range(longest)]
        load, expected = last_load(chains, longest, zero, generator)
        setup = work / f"exit_setup_{seed}.sv"
        setup.write_text(setup_text(top, chains, macros, (first, load), words, expected, options))
        files = models + options.macro_models + options.netlists + [setup, CHECKS / "scan_exit_tb.sv"]
        began = time.monotonic()
        code, output = gatelevel.simulate(options.simulator, "scan_exit_tb", files, work, f"scan_exit_{seed}")
        seconds = time.monotonic() - began
        reported = [line for line in output.splitlines()
                    if line.startswith(("codebook ", "register", "scan exit", "capture ", "ports ")) or "error" in line.lower()]
        for line in reported[:60]:
            print(f"  seed {seed}: {line}")
        changed = re.search(r"scan exit: (\d+) of (\d+) words changed", output)
        if code not in (0, 1) or changed is None:
            for line in output.splitlines()[-8:]:
                print(f"  seed {seed}: {line}")
            print(f"FAIL  seed {seed}: the simulation did not finish (exit code {code}, log {work / f'scan_exit_{seed}.log'})")
            verdicts.append(False)
            continue
        loaded = "registers: as loaded" in output
        if not loaded:
            print(f"FAIL  seed {seed}: registers differ from the chain map after the last load")
        words_changed = int(changed.group(1))
        if options.expect == "kept":
            passed = loaded and code == 0 and "scan exit: PASS" in output
        else:
            passed = loaded and words_changed > 0 and "unknown enables" not in output
        print(f"  seed {seed}: {words_changed} of {changed.group(2)} codebook words changed, {seconds:.0f} s"
              f"{'' if passed else ', FAIL'}")
        verdicts.append(passed)

    passed = all(verdicts)
    if options.expect == "kept":
        print(f"{options.level} {name}: {'PASS' if passed else 'FAIL'}")
    else:
        print(f"{options.level} {name}: {'PASS (the check failed on every seed)' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
