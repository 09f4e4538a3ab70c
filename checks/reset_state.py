"""Control outputs after the minimum reset, in a four-state gate-level simulation that starts with every register unknown."""

import argparse
import sys
from pathlib import Path

import gatelevel

CHECKS = Path(__file__).resolve().parent

CONTROLS = {
    "rvq_stage": ["out_valid", "out_start"],
    "rvq_front": ["out_valid", "out_start", "vec_ready", "issue_taken"],
    "rvq_top": ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    gatelevel.add_netlist_arguments(parser)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--check-cycles", type=int, required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    if not gatelevel.inputs_present(options, "reset state"):
        return 1

    modules = gatelevel.read_modules(options.netlists)
    level = modules.get(options.level)
    names = CONTROLS[options.level]
    absent = [name for name in names if level is None or level.width(name) != 1]
    if level is None or absent:
        print(f"FAIL  input: no module {options.level} with the outputs {', '.join(absent)}")
        print(f"{options.level} reset state: FAIL (inputs missing)")
        return 1
    print(f"  reset held for {options.reset_cycles} edges, then {options.check_cycles} cycles checked")
    print(f"  control outputs: {', '.join(names)}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    setup = work / "reset_setup.sv"
    quoted = ", ".join(f'"{name}"' for name in names)
    package = (f"package reset_setup;\n  localparam int CONTROLS = {len(names)};\n"
               f"  localparam int RESET_CYCLES = {options.reset_cycles};\n"
               f"  localparam int CHECK_CYCLES = {options.check_cycles};\n"
               f"  localparam string NAMES [CONTROLS] = '{{{quoted}}};\nendpackage\n\n")
    ports = [("input", "clk", 1), ("input", "rst_n", 1), ("output", "controls", len(names))]
    gather = "  assign controls = {" + ", ".join(reversed(names)) + "};\n"
    setup.write_text("`timescale 1ns / 1ps\n\n" + package + gatelevel.wrapper(level, ports, extra=gather))

    models = gatelevel.cell_models(options.cell_models, work / "cells")
    files = models + options.macro_models + options.netlists + [setup, CHECKS / "reset_state_tb.sv"]
    code, output = gatelevel.simulate(options.simulator, "reset_state_tb", files, work, "reset_state")

    reported = [line for line in output.splitlines()
                if " at the last edge of reset" in line or line.startswith("reset state") or "error" in line.lower()]
    for line in reported[:40]:
        print(f"  {line}")
    if len(reported) > 40:
        print(f"  {len(reported) - 40} more lines in {work / 'reset_state.log'}")
    passed = code == 0 and "reset state: PASS" in output
    if not passed:
        for line in output.splitlines()[-5:]:
            if line not in reported:
                print(f"  {line}")
        print(f"FAIL  simulation exit code {code}, log {work / 'reset_state.log'}")
    print(f"{options.level} reset state: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
