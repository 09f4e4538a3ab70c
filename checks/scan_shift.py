"""Scan shift through every chain of a level's scan-stitched netlist, in a four-state gate-level simulation."""

import argparse
import re
import sys
from pathlib import Path

import gatelevel

CHECKS = Path(__file__).resolve().parent
WINDOW = 256

# macro enables that must stay at 0 in shift, and the pins that together make a write
MACRO_ENABLES = {
    "fakeram_256x64": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("ren_in", "wen_in"),
}
MACRO_WRITES = {
    "fakeram_256x64": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("wen_in",),
}


def find_macros(modules, top, path=()):
    """Every macro instance under a module, as (instance path, master), through the levels that the netlists define."""
    found = []
    for master, instance in modules[top].instances:
        if master in modules:
            found += find_macros(modules, master, path + (instance,))
        elif master in MACRO_ENABLES:
            found.append((path + (instance,), master))
    return found


def reference(path):
    """Hierarchical reference from the bench; an escaped name ends at a space."""
    parts = ["scan_shift_tb", "dut", "level"] + [part + " " if part.startswith("\\") else part for part in path]
    return ".".join(parts)


def display_name(path):
    return "/".join(part.lstrip("\\") for part in path)


def level_sums(macros, modules, level, output):
    """Accesses of the bench's macro lines added up by the level that holds each macro."""
    masters = {instance: master for master, instance in modules[level].instances}
    sums = {}
    for path, _ in macros:
        owner = masters[path[0]] if len(path) > 1 else level
        found = re.search(rf"^macro {re.escape(display_name(path))} .*enable asserted on (\d+) edges.*; (\d+) writes; "
                          rf"(\d+) of \d+ words changed", output, re.M)
        if not found:
            return None
        total = sums.setdefault(owner, [0, 0, 0, 0])
        total[0] += 1
        for index, value in enumerate(found.groups()):
            total[index + 1] += int(value)
    return sums


def macro_module(macros, activity, activity_from, scopes):
    """Module scan_macros, which the bench instantiates: it preloads and watches the macros, and dumps activity."""
    lines = ["module scan_macros (", "  input logic clk,", "  input logic scan_en", ");", ""]
    if activity:
        # every net of the level and of its partitions, with the ports of every cell below them
        lines += ["  initial begin", f"    repeat ({activity_from + 1}) @(negedge clk);", f'    $dumpfile("{activity}");']
        lines += [f"    $dumpvars(2, {reference(scope)});" for scope in scopes]
        lines += ["  end", ""]
    if not macros:
        lines += ["  function automatic int check();", "    return 0;", "  endfunction", "", "endmodule", ""]
        return "\n".join(lines)

    count = len(macros)
    names = ", ".join(f'"{display_name(path)}"' for path, _ in macros)
    masters = ", ".join(f'"{master}"' for _, master in macros)
    pins = ", ".join("'{" + ", ".join(f'"{pin}"' for pin in MACRO_ENABLES[master]) + "}" for _, master in macros)
    lines += [f"  localparam int MACROS = {count};",
              f"  localparam string NAMES [MACROS] = '{{{names}}};",
              f"  localparam string MASTERS [MACROS] = '{{{masters}}};",
              f"  localparam string PINS [MACROS][2] = '{{{pins}}};",
              "", "  wire [2 * MACROS - 1:0] enables;", "  wire [MACROS - 1:0] writes;"]
    for index, (path, master) in enumerate(macros):
        here = reference(path)
        enable_pins = ", ".join(f"{here}.{pin}" for pin in reversed(MACRO_ENABLES[master]))
        write = " & ".join(f"{here}.{pin}" for pin in MACRO_WRITES[master])
        lines += [f"  assign enables[{2 * index + 1}:{2 * index}] = {{{enable_pins}}};",
                  f"  assign writes[{index}] = {write};"]

    # each word of each macro gets its own value, so a word moved between macros shows as well
    lines += ["", "  function automatic logic [63:0] pattern(int macro, int word);",
              "    return {16'hc35a ^ 16'(macro), 16'(word), ~16'(macro), 16'h5ac3 ^ 16'(word)};",
              "  endfunction", "", "  initial begin"]
    for index, (path, _) in enumerate(macros):
        memory = f"{reference(path)}.memory"
        lines += [f"    for (int word = 0; word < $size({memory}); word++) begin",
                  f"      {memory}[word] = pattern({index}, word);", "    end"]
    lines += ["  end", ""]

    # values at the rising edge itself, before any flop behind it changes
    lines += ["  int edges = 0;", "  bit done = 1'b0;", "  int ones [MACROS][2];", "  int unknown [MACROS][2];",
              "  int asserted [MACROS];", "  int first [MACROS];", "  time first_time [MACROS];", "  int written [MACROS];", "",
              "  always @(posedge clk) begin",
              "    logic [2 * MACROS - 1:0] enable_values;",
              "    logic [MACROS - 1:0] write_values;",
              "    enable_values = $sampled(enables);",
              "    write_values = $sampled(writes);",
              "    if (!done && $sampled(scan_en) === 1'b1) begin",
              "      for (int macro = 0; macro < MACROS; macro++) begin",
              "        logic [1:0] value;",
              "        value = enable_values[2 * macro +: 2];",
              "        for (int pin = 0; pin < 2; pin++) begin",
              "          ones[macro][pin] += int'(value[pin] === 1'b1);",
              "          unknown[macro][pin] += int'(value[pin] !== 1'b1 && value[pin] !== 1'b0);",
              "        end",
              "        if (value !== 2'b00) begin",
              "          if (asserted[macro] == 0) begin",
              "            first[macro] = edges;",
              "            first_time[macro] = $time;",
              "          end",
              "          asserted[macro]++;",
              "        end",
              "        written[macro] += int'(write_values[macro] === 1'b1);",
              "      end",
              "    end",
              "    edges++;",
              "  end", ""]

    lines += ["  function automatic int check();",
              "    int enable_failures = 0;",
              "    int content_failures = 0;",
              "    int changed [MACROS];",
              "    int words [MACROS];",
              "    done = 1'b1;"]
    for index, (path, _) in enumerate(macros):
        memory = f"{reference(path)}.memory"
        lines += [f"    words[{index}] = $size({memory});",
                  f"    for (int word = 0; word < words[{index}]; word++) begin",
                  f"      changed[{index}] += int'({memory}[word] !== pattern({index}, word));",
                  "    end"]
    lines += ["    for (int macro = 0; macro < MACROS; macro++) begin",
              '      $display("macro %s %s: %s 1 on %0d edges, unknown on %0d; %s 1 on %0d edges, unknown on %0d; '
              'enable asserted on %0d edges%s; %0d writes; %0d of %0d words changed",',
              "               NAMES[macro], MASTERS[macro], PINS[macro][0], ones[macro][0], unknown[macro][0],",
              "               PINS[macro][1], ones[macro][1], unknown[macro][1], asserted[macro],",
              '               asserted[macro] ? $sformatf(", first at edge %0d (%0d ns)", first[macro], first_time[macro]) : "",',
              "               written[macro], changed[macro], words[macro]);",
              "      enable_failures += int'(asserted[macro] > 0);",
              "      content_failures += int'(changed[macro] > 0);",
              "    end",
              '    $display("macro edges watched: %0d rising edges with scan_en at 1", edges);',
              "    if (enable_failures) begin",
              '      $error("macro enables: FAIL (%0d of %0d macros asserted an enable in shift)", enable_failures, MACROS);',
              "    end else begin",
              '      $display("macro enables: PASS (%0d macros)", MACROS);',
              "    end",
              "    if (content_failures) begin",
              '      $error("macro contents: FAIL (%0d of %0d macros changed in shift)", content_failures, MACROS);',
              "    end else begin",
              '      $display("macro contents: PASS (%0d macros)", MACROS);',
              "    end",
              "    return enable_failures + content_failures;",
              "  endfunction", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    gatelevel.add_netlist_arguments(parser)
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--spare-flops", default="", help="instance names of spare flops, which are on no chain; a word with a leading ! takes names out")
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macros", action="store_true",
                        help="also hold every macro enable at 0 and every macro word unchanged through the shift")
    parser.add_argument("--activity", help="VCD of the level over the last chain-max shift cycles")
    options = parser.parse_args()

    if not gatelevel.inputs_present(options, "scan shift"):
        return 1

    modules = gatelevel.read_modules(options.netlists)
    if options.level not in modules:
        print(f"FAIL  input: no module {options.level} in the netlists")
        print(f"{options.level} scan shift: FAIL (inputs missing)")
        return 1
    level = modules[options.level]
    chains = level.width("scan_in")
    flops = gatelevel.count_cells(modules, options.level, options.scan_flop, options.spare_flops or None)
    spares = gatelevel.count_cells(modules, options.level, options.scan_flop) - flops
    cycles = 2 * options.chain_max + WINDOW
    print(f"  scan chains {chains}, scan flops {flops}, {cycles} shift cycles")
    if spares:
        print(f"  spare flops {spares}, on no chain")
    if chains == 0 or level.width("scan_out") != chains or flops == 0:
        print(f"FAIL  input: {chains} scan_in, {level.width('scan_out')} scan_out and {flops} scan flops")
        print(f"{options.level} scan shift: FAIL")
        return 1

    macros = find_macros(modules, options.level) if options.macros else []
    if options.macros:
        counts = {master: sum(1 for _, kind in macros if kind == master) for master in MACRO_ENABLES}
        print("  macros " + ", ".join(f"{count} {master}" for master, count in counts.items()))
        if not macros:
            print(f"FAIL  input: no macro of {', '.join(MACRO_ENABLES)} in the netlists")
            print(f"{options.level} scan shift: FAIL")
            return 1

    # the dump starts once every flop holds a bit of the pseudo-random run, so it shows shift alone
    activity_from = cycles - options.chain_max
    scopes = [()] + [(instance,) for master, instance in level.instances if master in modules]
    if options.activity:
        print(f"  activity of {len(scopes)} scopes from edge {activity_from + 1} to edge {cycles} in {options.activity}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    setup = work / "scan_setup.sv"
    package = (f"package scan_setup;\n  localparam int CHAINS = {chains};\n  localparam int CYCLES = {cycles};\n"
               f"  localparam int WINDOW = {WINDOW};\n  localparam int SCAN_FLOPS = {flops};\nendpackage\n\n")
    ports = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
             ("input", "scan_in", chains), ("output", "scan_out", chains)]
    activity = str(Path(options.activity).resolve()) if options.activity else None
    setup.write_text("`timescale 1ns / 1ps\n\n" + package + gatelevel.wrapper(level, ports) + "\n"
                     + macro_module(macros, activity, activity_from, scopes))

    models = gatelevel.cell_models(options.cell_models, work / "cells")
    files = models + options.macro_models + options.netlists + [setup, CHECKS / "scan_shift_tb.sv"]
    code, output = gatelevel.simulate(options.simulator, "scan_shift_tb", files, work, "scan_shift")

    reported = [line for line in output.splitlines()
                if line.startswith(("chain ", "flops shifted", "scan shift", "macro ")) or "error" in line.lower()]
    for line in reported[:200]:
        print(f"  {line}")
    passed = code == 0 and "scan shift: PASS" in output
    if options.macros:
        passed = passed and "macro enables: PASS" in output and "macro contents: PASS" in output
        sums = level_sums(macros, modules, options.level, output)
        if sums is None:
            print("FAIL  the simulation reported no line for some macros")
            passed = False
        else:
            for owner, (count, asserted, writes, changed) in sums.items():
                print(f"  macro level {owner}: {count} macros, enable asserted on {asserted} macro edges, "
                      f"{writes} writes, {changed} words changed")
    if options.activity and not (Path(options.activity).is_file() and Path(options.activity).stat().st_size > 0):
        print(f"FAIL  no activity in {options.activity}")
        passed = False
    if not passed:
        for line in output.splitlines()[-5:]:
            if line not in reported:
                print(f"  {line}")
        print(f"FAIL  simulation exit code {code}, log {work / 'scan_shift.log'}")
    print(f"{options.level} scan shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
