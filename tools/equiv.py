import argparse
import json
import re
import sys
import time
from pathlib import Path

CLOCK = re.compile(r"create_clock\b[^\n]*\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]")
DOUBTFUL = {"x", "z", "undriven", "full_case", "parallel_case", "latch"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def clocks_of(constraints):
    found = []
    for path in constraints:
        for name in CLOCK.findall(Path(path).read_text()):
            if name not in found:
                found.append(name)
    return found


def checked_inputs(arguments, inputs):
    """The job's clocks and held inputs, once its inputs and libraries are found."""
    clocks = clocks_of(arguments.sdc)
    if not clocks:
        sys.exit(f"no clock port in {' '.join(arguments.sdc)}")
    for path in inputs:
        if not Path(arguments.folder, path).is_file():
            sys.exit(f"missing input {path}")
    for path in arguments.libs:
        if not Path(path).is_file():
            sys.exit(f"missing library {path}")
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    return clocks, held


def write_job(arguments):
    clocks, held = checked_inputs(arguments, [arguments.reference, arguments.boxes, arguments.candidate])
    if not Path(arguments.hints).is_dir():
        sys.exit(f"missing synthesis stages in {arguments.hints}")

    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.boxes])}",
        f"  - {quoted([arguments.candidate, arguments.boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(str(Path(library).resolve()) for library in arguments.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"hints: {quoted([str(Path(arguments.hints).resolve())])}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # several clocks need the control rule off, which leaves glitches and crossings unchecked
    if len(clocks) > 1:
        lines.append("control_rule: off")
    Path(arguments.folder, "job.yaml").write_text("\n".join(lines) + "\n")

    if arguments.findings:
        kinds = set()
        for line in Path(arguments.folder, arguments.findings).read_text().splitlines():
            if line.split():
                kinds.add(line.split()[0])
        for kind in sorted(kinds & DOUBTFUL):
            print(f"note: the reference has findings of kind {kind}, see {arguments.findings}")


def write_netlist_job(arguments):
    clocks, held = checked_inputs(arguments, [arguments.reference, arguments.candidate])

    # both sides are gate netlists with the same registers under the same names, so they are compared
    # register by register, and the synthesis hints, which lead from the RTL to one netlist, have no use
    lines = [
        "input_paths:",
        f"  - '{arguments.reference}'",
        f"  - '{arguments.candidate}'",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(str(Path(library).resolve()) for library in arguments.libs)}",
        "mode: strict",
        f"clock: {quoted(clocks)}",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}")
    lines += [
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    Path(arguments.folder, "job.yaml").write_text("\n".join(lines) + "\n")


def summarize(arguments):
    folder = Path(arguments.folder)
    code_file = folder / "exit_code"
    code = int(code_file.read_text()) if code_file.is_file() else None
    report = {}
    if (folder / "report.json").is_file():
        report = json.loads((folder / "report.json").read_text())
    elapsed = time.time() - float((folder / "start").read_text())

    verdict = report.get("verdict", "no report")
    wanted = "NOT-EQUIVALENT" if arguments.expect else "EQUIVALENT"
    passed = code == arguments.expect and verdict == wanted

    points = report.get("comparison", {}).get("compare_points_compared", 0)
    solver = report.get("resources", {}).get("wall_s", 0.0)
    line = f"{'pass' if passed else 'FAIL'} {arguments.name}: {verdict}, exit {code}"
    if not passed:
        line += f" ({wanted} wanted)"
    line += f", {points} points, check {solver:.0f} s, total {elapsed:.0f} s"
    if code != 0 and report.get("why"):
        line += f"; {report['why']}"
    print(line)
    if arguments.record:
        Path(arguments.record).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.record).write_text(line + "\n")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

job = commands.add_parser("job")
job.add_argument("--folder", required=True)
job.add_argument("--top", required=True)
job.add_argument("--reference", required=True)
job.add_argument("--boxes", required=True)
job.add_argument("--candidate", required=True)
job.add_argument("--findings")
job.add_argument("--libs", nargs="+", required=True)
job.add_argument("--sdc", nargs="+", required=True)
job.add_argument("--hold", nargs="*", default=[])
job.add_argument("--hints", required=True)
job.add_argument("--wall", type=int, required=True)
job.add_argument("--threads", type=int, required=True)

netlist_job = commands.add_parser("netlist-job")
netlist_job.add_argument("--folder", required=True)
netlist_job.add_argument("--top", required=True)
netlist_job.add_argument("--reference", required=True)
netlist_job.add_argument("--candidate", required=True)
netlist_job.add_argument("--libs", nargs="+", required=True)
netlist_job.add_argument("--sdc", nargs="+", required=True)
netlist_job.add_argument("--hold", nargs="*", default=[])
netlist_job.add_argument("--wall", type=int, required=True)
netlist_job.add_argument("--threads", type=int, required=True)

summary = commands.add_parser("summary")
summary.add_argument("--folder", required=True)
summary.add_argument("--name", required=True)
summary.add_argument("--expect", type=int, choices=[0, 1], default=0)
summary.add_argument("--record")

arguments = parser.parse_args()
if arguments.command == "job":
    write_job(arguments)
elif arguments.command == "netlist-job":
    write_netlist_job(arguments)
else:
    summarize(arguments)
