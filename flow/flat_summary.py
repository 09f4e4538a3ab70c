"""Tables of the flat timing sessions, one for each mode and corner, and the verdict over all of them."""

import argparse
import sys
import time
from pathlib import Path

BOUNDARY_PINS = {
    "handoff": "out_*",
    "broadcast": "cb_*",
    "credit": "issue_*",
    "ingress": "vec_*",
    "reset": "rst_n",
    "scan": "scan_in*, scan_out*",
}


def read_session(path):
    session = {"paths": {}, "clocks": [], "latency": [], "gaps": [], "missing": [], "verdict": None}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "path":
            kind, label = words[1], words[2]
            if words[3] == "none":
                session["paths"][(kind, label)] = None
            else:
                session["paths"][(kind, label)] = (float(words[3]), words[4], words[5])
        elif key == "clock":
            session["clocks"].append((words[1], float(words[2]), float(words[3])))
        elif key == "latency":
            session["latency"].append((words[1], float(words[2]), int(words[3])))
        elif key == "gap":
            session["gaps"].append(" ".join(words[1:]))
        elif key == "missing":
            session["missing"].append(" ".join(words[1:]))
        elif key == "verdict":
            session["verdict"] = " ".join(words[1:])
        elif len(words) == 2:
            session[key] = words[1]
    return session


def slack_text(value):
    return "--" if value is None else f"{value:.1f}"


def worst_over(sessions, kind, label):
    worst = None
    for (mode, corner), session in sessions.items():
        found = session["paths"].get((kind, label))
        if found and (worst is None or found[0] < worst[0]):
            worst = (found[0], mode, corner, found[1], found[2])
    return worst


def boundary_name(label):
    if label.startswith("inside:"):
        return label.split(":", 1)[1]
    group, instance = label.split(":", 1)
    return f"{instance}/{BOUNDARY_PINS.get(group, '')} ({group})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = ["flat timing of the unit", ""]
    failed = []
    for path in options.inputs:
        if Path(path).is_file():
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(Path(path).stat().st_mtime))
            lines.append(f"  input {path} ({stamp} UTC)")
        else:
            lines.append(f"  input {path} MISSING")
            failed.append(f"no file {path}")
    lines.append("")

    sessions = {}
    header = f"{'mode':6} {'corner':8} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9}  verdict"
    lines += ["totals (ps)", header, "-" * len(header)]
    for mode in options.modes:
        for corner in options.corners:
            path = Path(options.reports) / f"{mode}_{corner}" / "summary.txt"
            if not path.is_file():
                lines.append(f"{mode:6} {corner:8} no session summary ({path})")
                failed.append(f"{mode} {corner}: no session summary")
                continue
            session = read_session(path)
            sessions[(mode, corner)] = session
            verdict = session["verdict"] or "FAIL session ended early"
            if "setup_wns" in session:
                lines.append(f"{mode:6} {corner:8} {float(session['setup_wns']):10.2f} {float(session['setup_tns']):11.2f} "
                             f"{float(session['hold_wns']):9.2f} {float(session['hold_tns']):9.2f}  {verdict}")
            else:
                lines.append(f"{mode:6} {corner:8} {'':>43}  {verdict}")
            for item in session["missing"]:
                lines.append(f"       missing {item}")
            for gap in session["gaps"]:
                lines.append(f"       constraint gap: {gap}")
            if session.get("unannotated", "0") != "0" or session.get("partial", "0") != "0":
                lines.append(f"       drivers without parasitics: {session.get('unannotated')} loaded, "
                             f"{session.get('partial')} in part")
            if verdict != "PASS":
                failed.append(f"{mode} {corner}: {verdict}")
    lines.append("")

    labels = []
    for session in sessions.values():
        for kind, label in session["paths"]:
            if label not in labels and label != "all":
                labels.append(label)
    for title, chosen in (("crossing paths, worst over modes and corners (ps)", [l for l in labels if not l.startswith("inside:")]),
                          ("paths inside each level, worst over modes and corners (ps)", [l for l in labels if l.startswith("inside:")])):
        lines.append(title)
        for label in chosen:
            lines.append(f"  {boundary_name(label)}")
            for kind in ("setup", "hold"):
                worst = worst_over(sessions, kind, label)
                if worst is None:
                    lines.append(f"    {kind:5}  no path")
                else:
                    slack, mode, corner, start, end = worst
                    lines.append(f"    {kind:5} {slack:8.2f}  {mode} {corner}  {start} -> {end}")
        lines.append("")

    lines.append("clock at the partition pins, late rising edge (ps)")
    for (mode, corner), session in sessions.items():
        if mode == options.modes[0]:
            arrivals = ", ".join(f"{name} {arrival:.1f} (slew {slew:.1f})" for name, arrival, slew in session["clocks"])
            lines.append(f"  {corner:8} {arrivals}")
    lines.append("")

    lines.append("clock latency from clk to the mean register, midway between early and late (ps), with the registers counted")
    for (mode, corner), session in sessions.items():
        if mode == options.modes[0]:
            if not session["latency"]:
                raise SystemExit(f"FAIL no clock latency in the {mode} {corner} session")
            figures = ", ".join(f"{name} {mean:.1f} ({count})" for name, mean, count in session["latency"])
            lines.append(f"  {corner:8} {figures}")
    lines.append("")

    lines.append("worst paths of each session (ps)")
    for (mode, corner), session in sessions.items():
        for kind in ("setup", "hold"):
            found = session["paths"].get((kind, "all"))
            if found:
                lines.append(f"  {mode:6} {corner:8} {kind:5} {found[0]:8.2f}  {found[1]} -> {found[2]}")
    lines.append("")

    for item in failed:
        lines.append(f"FAIL  {item}")
    lines.append(f"flat timing: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(options.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
