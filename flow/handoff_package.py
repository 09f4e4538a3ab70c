"""Steps of the unit's hand-off package that read files: flat netlist, flat timing and manifest."""

import argparse
import hashlib
import re
import shutil
import socket
import subprocess
import sys
import time
from pathlib import Path

TIMING_FILES = ("summary.txt", "handoff.txt", "handoff_budget.txt", "unit.sdc", "worst.rpt", "crossing.rpt",
                "handoff_crossing.rpt", "inside.rpt", "annotation.rpt", "credit.rpt")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_words(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return [line.split() for line in Path(path).read_text().splitlines() if line.strip()]


# flat netlist
def netlist(options):
    modules = {}
    parts = []
    for path in options.netlists:
        text = Path(path).read_text()
        names = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
        if not names:
            fail(f"{path} holds no module")
        for name in names:
            if name in modules:
                fail(f"module {name} is in {modules[name]} and in {path}")
            modules[name] = path
        parts.append(text if text.endswith("\n") else text + "\n")
    top_text = Path(options.netlists[0]).read_text()
    for master in options.partitions:
        if master not in modules:
            fail(f"no module {master} among {', '.join(options.netlists)}")
        if not re.search(rf"^\s*{master}\s+\S+\s*\(", top_text, re.M):
            fail(f"{options.netlists[0]} has no instance of {master}")
    Path(options.out).write_text("".join(parts))
    print(f"flat netlist: {len(modules)} modules ({', '.join(modules)}), each once")


# flat timing
def read_session(path):
    session = {"paths": {}, "lines": []}
    for words in read_words(path):
        if words[0] == "path":
            session["paths"][(words[1], words[2])] = None if words[3] == "none" else (float(words[3]), words[4], words[5])
        elif words[0] in ("mean", "use"):
            session["lines"].append(words)
        elif len(words) >= 2:
            session[words[0]] = " ".join(words[1:])
    return session


def timing(options):
    flat = Path(options.flat)
    out = Path(options.out)
    sdc_dir = Path(options.sdc_dir)
    inputs = [Path(path) for path in options.inputs]
    for path in inputs:
        if not path.is_file():
            fail(f"no file {path}, which flat timing reads")

    rows = []
    for mode in options.modes:
        for corner in options.corners:
            folder = flat / f"{mode}_{corner}"
            for name in TIMING_FILES:
                if not (folder / name).is_file():
                    fail(f"no {folder / name}: flat timing must run with flow/handoff_flat.tcl")
            summary = read_session(folder / "summary.txt")
            if "setup_wns" not in summary or "verdict" not in summary:
                fail(f"{folder / 'summary.txt'} has no totals, so that session ended early")

            # a session older than an input timed another layout
            stamp = (folder / "summary.txt").stat().st_mtime
            newer = [str(path) for path in inputs if path.stat().st_mtime > stamp]
            if newer:
                fail(f"flat timing {mode} {corner} is older than {', '.join(newer)}: run make flat-timing")

            target = out / f"{mode}_{corner}"
            target.mkdir(parents=True, exist_ok=True)
            for name in TIMING_FILES:
                if name == "unit.sdc":
                    shutil.copyfile(folder / name, sdc_dir / f"{options.top}.{mode}_{corner}.sdc")
                else:
                    shutil.copyfile(folder / name, target / name)
            crossings = read_session(folder / "handoff.txt")["paths"]
            for label in options.crossings:
                for kind in ("setup", "hold"):
                    if (kind, label) not in crossings:
                        fail(f"{folder / 'handoff.txt'} has no {kind} line for the crossing {label}")
                    if crossings[(kind, label)] is None:
                        fail(f"flat timing {mode} {corner} finds no {kind} path for the crossing {label}")
            rows.append((mode, corner, summary, crossings))
    if Path(options.report).is_file():
        shutil.copyfile(options.report, out / Path(options.report).name)
    else:
        fail(f"no flat timing report {options.report}")

    # crossing table
    lines = ["worst crossing paths of the flat timing (ps)", ""]
    header = f"{'crossing':20} {'mode':6} {'corner':8} {'setup':>9} {'hold':>8}  setup path; hold path"
    lines += [header, "-" * len(header)]
    for mode, corner, summary, crossings in rows:
        lines.append(f"{'whole unit':20} {mode:6} {corner:8} {float(summary['setup_wns']):9.2f} "
                     f"{float(summary['hold_wns']):8.2f}  verdict {summary['verdict']}")
        labels = [label for kind, label in crossings if kind == "setup"]
        for label in labels:
            setup, hold = crossings[("setup", label)], crossings.get(("hold", label))
            if setup is None and hold is None:
                lines.append(f"{label:20} {mode:6} {corner:8} {'--':>9} {'--':>8}  no path")
                continue
            text = [f"{path[1]} -> {path[2]}" if path else "no path" for path in (setup, hold)]
            lines.append(f"{label:20} {mode:6} {corner:8} {setup[0] if setup else float('nan'):9.2f} "
                         f"{hold[0] if hold else float('nan'):8.2f}  {text[0]}; {text[1]}")
        lines.append("")
    (out / "crossings.txt").write_text("\n".join(lines) + "\n")
    print(f"flat timing: {len(rows)} sessions, {len(options.crossings)} crossings each, from {flat}")


# manifest
DESCRIPTIONS = (
    (r"rvq_top/rvq_top\.gds", "GDS of the unit, both partitions' streams merged"),
    (r"rvq_top/rvq_top\.v", "flat netlist of the unit: the top and each partition module once"),
    (r"rvq_top/rvq_top_(\w+)\.spef", "parasitics of the top's own nets, {0} corner"),
    (r"rvq_top/rvq_top\.(\w+)_(\w+)\.sdc", "unit constraints, {0} mode at the {1} corner, plain as the flat timing read them"),
    (r"rvq_top/rvq_top\.pins\.tsv", "pins of the unit, from its database"),
    (r"rvq_top/rvq_top\.partitions\.tsv", "partition instances of the unit with their pins and nets, from its database"),
    (r"rvq_top/pin_check\.txt", "handoff pin alignment of the stage and of the unit's four channels"),
    (r"rvq_top/rvq_top\.chains\.tsv", "scan chain map of the unit: each chain's registers from scan_in to scan_out, with position and polarity"),
    (r"(\w+)/\1\.lef", "abstract of {0}; the floorplan check holds its M6 corridors free"),
    (r"(\w+)/\1_(\w+)\.lib", "timing view of {0}, {1} corner"),
    (r"(\w+)/\1\.v", "netlist of {0}"),
    (r"(\w+)/\1_(\w+)\.spef", "parasitics of {0}, {1} corner"),
    (r"(\w+)/\1\.pins\.tsv", "pins of {0}: port, direction, edge, layer, x, y (um), from its database"),
    (r"(\w+)/\1\.spares\.tsv", "spare cell map of {0}: instance, group, role, cell, place (um), orientation and group place"),
    (r"(\w+)/\1\.(\w+)\.sdc", "port budgets of {0}, {1} mode, plain SDC"),
    (r"(\w+)/\1\.budgets\.txt", "port budgets of {0} as a table, with the arrivals of each slot against them"),
    (r"timing/flat_timing\.rpt", "flat timing totals of every mode and corner"),
    (r"timing/crossings\.txt", "worst paths of each crossing, every mode and corner"),
    (r"timing/(\w+)_(\w+)/summary\.txt", "flat timing summary, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/handoff\.txt", "worst path of each crossing, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/handoff_budget\.txt", "arrivals at each partition's pins, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/handoff_crossing\.rpt", "full paths of each crossing, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/crossing\.rpt", "full paths through each partition boundary, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/worst\.rpt", "worst setup and hold paths, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/inside\.rpt", "worst paths inside each level, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/credit\.rpt", "clock paths of the worst path of each kind of crossing, for its clock reconvergence credit, {0} mode, {1} corner"),
    (r"timing/(\w+)_(\w+)/annotation\.rpt", "drivers without parasitics, {0} mode, {1} corner"),
)


def describe(name):
    for pattern, text in DESCRIPTIONS:
        if match := re.fullmatch(pattern, name):
            return text.format(*match.groups())
    return None


def git(repository, *arguments):
    return subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True, check=True).stdout


def manifest(options):
    package = Path(options.package)
    commit = git(options.repository, "rev-parse", "HEAD").strip()
    changed = [line for line in git(options.repository, "status", "--porcelain").splitlines() if line.strip()]
    files = sorted(path for path in package.rglob("*") if path.is_file() and path.name != "manifest.txt")
    lines = [
        "hand-off package of the unit",
        "",
        f"run: {options.target} on {socket.gethostname()}, {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime())} UTC",
        f"commit: {commit}",
        f"tree: {'clean' if not changed else f'not clean, {len(changed)} changed or untracked paths'}",
        f"built from: {options.origin}",
    ]
    lines += [f"  {line}" for line in changed]
    lines += ["", "sources, as they stood through the run (modified UTC, bytes):"]
    for words in read_words(options.sources):
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(int(words[1])))
        lines.append(f"  {words[0]} {stamp} {words[2]}")
    lines += [f"  flat timing sessions in {options.flat}", "", f"{'file':48} {'bytes':>10}  {'sha256':16}  what it is", ""]
    unknown = []
    for path in files:
        name = path.relative_to(package).as_posix()
        text = describe(name)
        if text is None:
            unknown.append(name)
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        lines.append(f"{name:48} {path.stat().st_size:10d}  {digest}  {text}")
    if unknown:
        fail(f"files that the manifest does not know: {', '.join(unknown)}")
    for name in options.required:
        if not (package / name).is_file():
            fail(f"the package lacks {name}")
    (package / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}, tree {'clean' if not changed else 'not clean'}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("netlist")
    step.add_argument("--netlists", nargs="+", required=True, help="the top's netlist first")
    step.add_argument("--partitions", nargs="+", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("timing")
    step.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    step.add_argument("--report", required=True, help="the flat timing report")
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--inputs", nargs="+", required=True, help="netlists and parasitics that flat timing reads")
    step.add_argument("--crossings", nargs="+", required=True, help="crossings that must have a path")
    step.add_argument("--top", required=True)
    step.add_argument("--sdc-dir", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("manifest")
    step.add_argument("--package", required=True)
    step.add_argument("--target", required=True)
    step.add_argument("--sources", required=True, help="path, modification time and size of each source")
    step.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    step.add_argument("--required", nargs="+", required=True)
    step.add_argument("--repository", default=".", help="the project's checkout, whose commit the package records")
    step.add_argument("--origin", required=True, help="the databases that the package was built from")

    options = parser.parse_args()
    {"netlist": netlist, "timing": timing, "manifest": manifest}[options.step](options)


if __name__ == "__main__":
    main()
