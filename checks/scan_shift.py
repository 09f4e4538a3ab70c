"""Scan shift through every chain of a level's scan-stitched netlist, in a four-state gate-level simulation."""

import argparse
import sys
from pathlib import Path

import gatelevel

CHECKS = Path(__file__).resolve().parent
WINDOW = 256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    gatelevel.add_netlist_arguments(parser)
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--chain-max", type=int, required=True)
    parser.add_argument("--work", required=True)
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
    flops = gatelevel.count_cells(modules, options.level, options.scan_flop)
    cycles = 2 * options.chain_max + WINDOW
    print(f"  scan chains {chains}, scan flops {flops}, {cycles} shift cycles")
    if chains == 0 or level.width("scan_out") != chains or flops == 0:
        print(f"FAIL  input: {chains} scan_in, {level.width('scan_out')} scan_out and {flops} scan flops")
        print(f"{options.level} scan shift: FAIL")
        return 1

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    setup = work / "scan_setup.sv"
    package = (f"package scan_setup;\n  localparam int CHAINS = {chains};\n  localparam int CYCLES = {cycles};\n"
               f"  localparam int WINDOW = {WINDOW};\n  localparam int SCAN_FLOPS = {flops};\nendpackage\n\n")
    ports = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1),
             ("input", "scan_in", chains), ("output", "scan_out", chains)]
    setup.write_text("`timescale 1ns / 1ps\n\n" + package + gatelevel.wrapper(level, ports))

    models = gatelevel.cell_models(options.cell_models, work / "cells")
    files = models + options.macro_models + options.netlists + [setup, CHECKS / "scan_shift_tb.sv"]
    code, output = gatelevel.simulate(options.simulator, "scan_shift_tb", files, work, "scan_shift")

    reported = [line for line in output.splitlines()
                if line.startswith(("chain ", "flops shifted", "scan shift")) or "error" in line.lower()]
    for line in reported[:200]:
        print(f"  {line}")
    passed = code == 0 and "scan shift: PASS" in output
    if not passed:
        for line in output.splitlines()[-5:]:
            if line not in reported:
                print(f"  {line}")
        print(f"FAIL  simulation exit code {code}, log {work / 'scan_shift.log'}")
    print(f"{options.level} scan shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
