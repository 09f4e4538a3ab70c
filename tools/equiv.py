import argparse
import functools
import gzip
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


# netlist copies with compare points left out
IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*"
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
HEADER = re.compile(r"\s*module\s+(\w+)\s*\((.*)\)\s*;\s*$", re.S)
DECLARATION = re.compile(rf"\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?({IDENTIFIER})\s*;\s*$")
INSTANCE = re.compile(rf"\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S*\s|[^()\\])*?)\s*\)")
BIT = re.compile(r"(.+)\[(\d+)\]")


def plain(name):
    return name.strip().lstrip("\\")


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def library_cells(paths, wanted):
    """Kind and pin directions of each wanted cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            block = text[start:end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", block):
                direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)").search(block, pin.end())
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            if "clock_gating_integrated_cell" in block:
                kind = "clock gate"
            elif re.search(r"\bff\s*\(", block):
                kind = "register"
            elif re.search(r"\blatch\s*\(", block):
                kind = "latch"
            else:
                kind = "logic"
            cells[name] = {"kind": kind, "pins": pins}
    return cells


@functools.cache
def read_netlist(path):
    """Statements of a one-module netlist: header, declarations and instances, and the text after them."""
    text = Path(path).read_text()
    statements = []
    end = 0
    for match in STATEMENT.finditer(text):
        statements.append(match.group(0))
        end = match.end()
    tail = text[end:]
    if not statements or not HEADER.match(statements[0]) or tail.strip() != "endmodule":
        sys.exit(f"{path}: not a netlist of one module")
    for statement in statements[1:]:
        if not (DECLARATION.match(statement) or INSTANCE.match(statement)):
            sys.exit(f"{path}: unparsed statement {statement.strip()[:80]}")
    return statements, tail


def elements(connection):
    if connection.startswith("{"):
        return [item.strip() for item in connection[1:-1].split(",")]
    return [connection.strip()]


def cut_netlist(path, outputs, registers, cells):
    """Copy of a netlist without the given output bits, and with the given registers' outputs as inputs."""
    statements, tail = read_netlist(path)
    header = HEADER.match(statements[0])
    ports = [plain(port) for port in re.findall(IDENTIFIER, header.group(2))]
    declared = {}
    instances = {}
    for number, statement in enumerate(statements[1:], 1):
        declaration = DECLARATION.match(statement)
        if declaration:
            declared[plain(declaration.group(4))] = (number, declaration)
        else:
            instances[plain(INSTANCE.match(statement).group(2))] = number

    renamed = {}
    added = []
    removed = set()

    # registers: each output pin becomes an input port of the same name on both sides
    for name, pins in registers.items():
        if name not in instances:
            sys.exit(f"{path}: no register {name}")
        number = instances[name]
        connections = dict(CONNECTION.findall(INSTANCE.match(statements[number]).group(3)))
        for pin in pins:
            port = "left_out_" + re.sub(r"\W+", "_", f"{name}_{pin}").strip("_")
            added.append(port)
            net = connections.get(pin, "").strip()
            if not net:
                continue
            if net.startswith("{"):
                sys.exit(f"{path}: {name}/{pin} drives a concatenation")
            if net in ports or BIT.fullmatch(net) and BIT.fullmatch(net).group(1) in ports:
                sys.exit(f"{path}: {name}/{pin} drives the port {net}")
            renamed[net] = port
            wire = declared.get(plain(net))
            if wire and wire[1].group(1) == "wire" and wire[1].group(2) is None:
                removed.add(wire[0])
        removed.add(number)

    # outputs: a bus with a bit left out is split into single bits, which keep the bus's names
    split = {}
    for name in outputs:
        bit = BIT.fullmatch(name)
        base = bit.group(1) if bit else name
        if base not in declared or declared[base][1].group(1) != "output":
            sys.exit(f"{path}: no output {name}")
        split.setdefault(base, set())
        if bit:
            split[base].add(int(bit.group(2)))
    replaced = {}
    new_ports = []
    for port in ports:
        if port not in split:
            new_ports.append(written(port))
            continue
        number, declaration = declared[port]
        if declaration.group(2) is None:
            replaced[number] = f"\n wire {written(port)};"
            continue
        high, low = int(declaration.group(2)), int(declaration.group(3))
        if any(index > max(high, low) or index < min(high, low) for index in split[port]):
            sys.exit(f"{path}: {port} has no bit of {sorted(split[port])}")
        order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        lines = []
        for index in order:
            single = written(f"{port}[{index}]")
            renamed[f"{port}[{index}]"] = single
            if index in split[port]:
                lines.append(f"\n wire {single};")
            else:
                lines.append(f"\n output {single};")
                new_ports.append(single)
        replaced[number] = "".join(lines)
    new_ports += added

    def rename(match):
        items = elements(match.group(2))
        for item in items:
            for port in split:
                if item == port or item.startswith(port + "[") and item not in renamed:
                    sys.exit(f"{path}: {item} is connected as a whole or in part")
        if not any(item in renamed for item in items):
            return match.group(0)
        items = [renamed.get(item, item + " " if item.startswith("\\") else item) for item in items]
        connection = items[0] if not match.group(2).startswith("{") else "{" + ", ".join(items) + "}"
        return f".{match.group(1)}({connection})"

    # the new inputs are declared ahead of their first use
    body = [f"\n input {port};" for port in added]
    for number, statement in enumerate(statements[1:], 1):
        if number in removed:
            continue
        if number in replaced:
            body.append(replaced[number])
        elif INSTANCE.match(statement):
            body.append(CONNECTION.sub(rename, statement))
        else:
            body.append(statement)
    text = f"module {header.group(1)} (" + ",\n    ".join(new_ports) + ");" + "".join(body) + tail
    return text


def counted(path, cells):
    """Output bits, registers and clock gates of a netlist."""
    statements, _ = read_netlist(path)
    counts = {"outputs": 0, "registers": 0, "clock gates": 0, "latches": 0}
    for statement in statements[1:]:
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "output":
                if declaration.group(2) is None:
                    counts["outputs"] += 1
                else:
                    counts["outputs"] += abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            continue
        kind = cells.get(INSTANCE.match(statement).group(1), {}).get("kind")
        if kind == "register":
            counts["registers"] += 1
        elif kind == "clock gate":
            counts["clock gates"] += 1
        elif kind == "latch":
            counts["latches"] += 1
    return counts


def leave_out(arguments):
    """Writes the cut copies of both netlists and the record of what was left out; returns the copies."""
    folder = Path(arguments.folder)
    sides = {"reference": arguments.reference, "candidate": arguments.candidate}
    masters = set()
    for path in sides.values():
        for statement in read_netlist(folder / path)[0][1:]:
            instance = INSTANCE.match(statement)
            if instance:
                masters.add(instance.group(1))
    cells = library_cells(arguments.libs, masters)

    # both sides get a port for every output pin of a left-out register, whether it is connected or not
    registers = {}
    for name in arguments.leave_out_registers:
        kinds = set()
        for path in sides.values():
            statements, _ = read_netlist(folder / path)
            for statement in statements[1:]:
                instance = INSTANCE.match(statement)
                if instance and plain(instance.group(2)) == name:
                    kinds.add(instance.group(1))
        if len(kinds) != 1:
            sys.exit(f"register {name}: cell {' or '.join(sorted(kinds)) or 'missing'} in the two netlists")
        master = kinds.pop()
        if cells.get(master, {}).get("kind") != "register":
            sys.exit(f"register {name}: {master} is not a flip-flop in the libraries")
        registers[name] = sorted(pin for pin, direction in cells[master]["pins"].items() if direction == "output")

    record = {"outputs": arguments.leave_out_outputs, "registers": arguments.leave_out_registers}
    copies = {}
    for side, path in sides.items():
        copy = str(Path(path).with_suffix(".cut.v"))
        (folder / copy).write_text(cut_netlist(folder / path, arguments.leave_out_outputs, registers, cells))
        record[side] = counted(folder / copy, cells)
        copies[side] = copy
    (folder / "left_out.json").write_text(json.dumps(record, indent=1) + "\n")
    return copies["reference"], copies["candidate"]


def write_netlist_job(arguments):
    clocks, held = checked_inputs(arguments, [arguments.reference, arguments.candidate])
    if arguments.leave_out_outputs is not None or arguments.leave_out_registers is not None:
        arguments.leave_out_outputs = arguments.leave_out_outputs or []
        arguments.leave_out_registers = arguments.leave_out_registers or []
        arguments.reference, arguments.candidate = leave_out(arguments)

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
    lines = [line]

    # a fault case must fail at its own point, not at whatever else differs
    if arguments.difference:
        found = {name for difference in report.get("comparison", {}).get("differences", [])
                 for name in (difference.get("golden"), difference.get("candidate"))}
        if arguments.difference in found:
            lines.append(f"difference at {arguments.difference}")
        else:
            passed = False
            lines.append(f"FAIL no difference at {arguments.difference} among {len(found)} reported")

    if arguments.left_out:
        record_file = folder / "left_out.json"
        if not record_file.is_file():
            passed = False
            lines.append(f"FAIL no record of left-out points in {folder}")
        else:
            left_out = json.loads(record_file.read_text())
            outputs = ", ".join(left_out["outputs"]) or "none"
            registers = ", ".join(left_out["registers"]) or "none"
            lines.append(f"left out: outputs {outputs}; registers {registers}")
            designs = report.get("designs", [])
            for side, design in zip(("reference", "candidate"), designs):
                counts = left_out[side]
                lines.append(f"{side}: {counts['outputs']} outputs, {counts['registers']} registers and "
                             f"{counts['clock gates']} clock gates compared")

                # every point that the checker collects must be decided on both sides, and it must
                # collect the outputs and registers that the copies hold
                compare = design.get("compare_points", {})
                free = design.get("free_variables", {})
                undecided = sum(compare.get("skipped", {}).values()) + sum(
                    compare.get(key, 0) for key in ("one_sided", "open", "broken", "cell_mismatch"))
                sequential = counts["registers"] + counts["clock gates"] + counts["latches"]
                if undecided or free.get("one_sided", 0):
                    passed = False
                    lines.append(f"FAIL {side}: points one-sided, skipped or left open")
                if compare.get("top_outputs") != counts["outputs"] or free.get("sequential_outputs") != sequential:
                    passed = False
                    lines.append(f"FAIL {side}: the checker collected {compare.get('top_outputs')} outputs and "
                                 f"{free.get('sequential_outputs')} register outputs, the copy holds "
                                 f"{counts['outputs']} and {sequential}")
            if len(designs) != 2:
                passed = False
                lines.append("FAIL the report has no counts of the two designs")

    if not passed and lines[0].startswith("pass"):
        lines[0] = "FAIL" + lines[0][4:]
    print("\n".join(lines))
    if arguments.record:
        Path(arguments.record).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.record).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def rename(arguments):
    """Give cells of the candidate the names of the registers that they hold, so that the checker pairs them.

    The checker matches registers by name first; a spare flop that a metal-only change made into an RTL
    register keeps its spare name in the layout, and without this the search found no relation at all.
    A wrong name leaves the pair unmatched, and the check then ends without a proof.
    """
    path = Path(arguments.netlist)
    text = path.read_text()
    for line in Path(arguments.names).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            sys.exit(f"{arguments.names}: not 'instance register': {line}")
        old, new = words
        pattern = re.compile(rf"(?<=\s){re.escape(old)}(?=\s*\()")
        if len(pattern.findall(text)) != 1:
            sys.exit(f"{arguments.netlist}: {len(pattern.findall(text))} instances named {old}, one wanted")
        text = pattern.sub(lambda match: f"\\{new} ", text)
        print(f"{old} named {new}")
    path.write_text(text)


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
netlist_job.add_argument("--leave-out-outputs", nargs="*", help="output bits that neither side has in the check")
netlist_job.add_argument("--leave-out-registers", nargs="*",
                         help="flip-flops whose outputs become inputs of both sides")

renames = commands.add_parser("rename")
renames.add_argument("--netlist", required=True)
renames.add_argument("--names", required=True, help="lines of an instance and the register name that it takes")

summary = commands.add_parser("summary")
summary.add_argument("--folder", required=True)
summary.add_argument("--name", required=True)
summary.add_argument("--expect", type=int, choices=[0, 1], default=0)
summary.add_argument("--record")
summary.add_argument("--difference", help="compare point at which a fault case must differ")
summary.add_argument("--left-out", action="store_true", help="list the points that the job left out")

arguments = parser.parse_args()
if arguments.command == "rename":
    rename(arguments)
elif arguments.command == "job":
    write_job(arguments)
elif arguments.command == "netlist-job":
    write_netlist_job(arguments)
else:
    summarize(arguments)
