"""The unit's testbench on the flat netlist: the top's final netlist with its partitions' final netlists,
the kit's cell models and the memory models."""

import argparse
import re
import sys
import time
from pathlib import Path

import gatelevel

MEASURED = "workload"


def run_test(options, files, work, test):
    start = time.monotonic()
    command = f"{options.simulator} +test={test}"
    code, output = gatelevel.simulate(command, options.top, files, work, test)
    seconds = time.monotonic() - start
    failures = []
    if code != 0:
        failures.append(f"simulator exit code {code}")
    if "BENCH PASS" not in output.splitlines():
        errors = [line for line in output.splitlines() if line.startswith("error") or "BENCH FAIL" in line]
        failures.append("no BENCH PASS" + (f" ({errors[0]})" if errors else ""))

    figures = []
    summary = re.search(r"^(\d+) results, (\d+) output beats checked, (\d+) resets, (\d+) cycles$", output, re.M)
    if summary:
        figures.append(f"{summary.group(1)} results, {summary.group(2)} beats checked, {summary.group(4)} cycles")
    latency = re.search(r"^idle latency checked on (\d+) vectors", output, re.M)
    if latency:
        figures.append(f"idle latency checked on {latency.group(1)} vectors")
    throughput = re.search(r"^FIGURE cycles_per_vector (\d+)$", output, re.M)
    if throughput:
        figures.append(f"cycles_per_vector {throughput.group(1)}")

    # the workload carries the two figures that the flat netlist must show
    if test == MEASURED:
        if not throughput:
            failures.append("no FIGURE cycles_per_vector")
        elif int(throughput.group(1)) != options.cycles_per_vector:
            failures.append(f"cycles_per_vector {throughput.group(1)}, specified {options.cycles_per_vector}")
        if not latency or int(latency.group(1)) < 1:
            failures.append("no idle latency check")
    return failures, figures, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's final netlist, then its partitions'")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="rvq_tb")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--cycles-per-vector", type=int, required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} to fill in")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    inputs = options.netlists + options.cell_models + options.macro_models + [options.bench]
    for test in options.tests:
        inputs += [str(Path(options.cases) / f"{test}.stim.hex"), str(Path(options.cases) / f"{test}.out.hex")]
    missing = [path for path in inputs if not Path(path).is_file()]
    if MEASURED not in options.tests:
        print(f"FAIL  the test {MEASURED} is not among the runs")
        missing.append(MEASURED)
    for path in missing:
        print(f"FAIL  input: no file {path}")
    if missing:
        print("flat bench: FAIL (inputs missing)")
        return 1
    for path in options.netlists:
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(Path(path).stat().st_mtime))
        print(f"netlist {path} ({stamp} UTC)")

    # the bench reads its cases from tests/cases under the folder it runs in
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    cases = work / "tests" / "cases"
    cases.parent.mkdir(exist_ok=True)
    if cases.is_symlink() or cases.exists():
        cases.unlink()
    cases.symlink_to(Path(options.cases).resolve())

    models = gatelevel.cell_models(options.cell_models, work / "cells")
    files = models + options.macro_models + options.netlists + [options.bench]

    passed = 0
    failed = 0
    for test in options.tests:
        failures, figures, seconds = run_test(options, files, work, test)
        verdict = "FAIL" if failures else "PASS"
        details = "; ".join(failures + figures)
        print(f"  {test:18} {verdict}  {seconds:6.1f} s  {details}")
        if failures:
            print(f"  {'':18} log {work / (test + '.log')}")
            failed += 1
        else:
            passed += 1
    print(f"flat bench: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
