"""Tables of the flat timing sessions, one for each mode and corner, and the verdict over all of them."""

import argparse
import re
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
    session = {"paths": {}, "credit": {}, "clocks": [], "latency": [], "gaps": [], "missing": [], "verdict": None}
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
        elif key == "credit":
            check, kind = words[1], words[2]
            session["credit"][(check, kind)] = None if words[3] == "none" else (float(words[3]), words[4], words[5])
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


# clock paths of the credit report
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(\S+\)$")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([a-z][\w ]*\w)(?: \(([a-z ]+)\))?$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Type): (\S+)")
SKIPPED = re.compile(r"^(\s*|\s+\(.*\)|Path Group: \S+|\s*Delay\s+Time\s+Description|-+)$")


class CreditError(Exception):
    pass


def parse_path(lines, where):
    path = {"launch": [], "capture": [], "steps": [], "slack": None}
    section = None
    for number, line in lines:
        if match := HEADER.match(line):
            path[match.group(1)] = match.group(2)
        elif match := POINT.match(line):
            if section not in ("launch", "capture"):
                raise CreditError(f"{where}, line {number}: a pin outside the launch and capture paths")
            path[section].append((match.group(3), float(match.group(2))))
        elif match := TOTAL.match(line):
            label = match.group(2)
            if label == "data arrival time" and section == "launch":
                section = "arrived"
            elif label == "data required time" and section == "capture":
                section = "required"
            elif label.startswith("slack"):
                path["slack"] = float(match.group(1))
        elif match := STEP.match(line):
            if match.group(4) in ("rise edge", "fall edge") and section in (None, "arrived"):
                section = "launch" if section is None else "capture"
            if section not in ("launch", "capture"):
                raise CreditError(f"{where}, line {number}: a step outside the launch and capture paths: {line.strip()}")
            path["steps"].append((section, match.group(3), float(match.group(1))))
        elif not SKIPPED.match(line):
            raise CreditError(f"{where}, line {number}: cannot read the line: {line.strip()}")
    for field in ("Startpoint", "Endpoint", "Path Type"):
        if field not in path:
            raise CreditError(f"{where}: no {field} line")
    if path["slack"] is None or section != "required":
        raise CreditError(f"{where}: the path has no capture clock or no slack")

    # the launch clock path ends at the startpoint's clock pin, and the capture path is all clock
    start, end = path["Startpoint"], path["Endpoint"]
    pins = [pin for pin, _ in path["launch"]]
    ends = [index for index, pin in enumerate(pins) if pin.startswith(start + "/")]
    if not ends:
        raise CreditError(f"{where}: no clock pin of {start} on the launch path")
    path["launch"] = path["launch"][: ends[0] + 1]
    if not path["capture"] or not path["capture"][-1][0].startswith(end + "/"):
        raise CreditError(f"{where}: the capture clock path does not end at {end}")
    credits = [(section, value) for section, label, value in path["steps"] if label == "clock reconvergence pessimism"]
    if [section for section, _ in credits] != ["capture"]:
        raise CreditError(f"{where}: {len(credits)} clock reconvergence pessimism lines, not one on the capture side")
    path["pessimism"] = credits[0][1]
    return path


def read_credit(path):
    blocks = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("===="):
            words = line.split()
            if len(words) != 4 or words[1] not in ("setup", "hold") or words[3] not in ("worst", "other"):
                raise CreditError(f"{path}, line {number}: cannot read the heading: {line}")
            current = (words[1], words[2], words[3])
            if current in blocks:
                raise CreditError(f"{path}, line {number}: {' '.join(current)} appears twice")
            blocks[current] = []
        elif current is None:
            if line.strip():
                raise CreditError(f"{path}, line {number}: text ahead of the first heading")
        else:
            blocks[current].append((number, line))
    return {key: parse_path(lines, f"{path}, {' '.join(key)}") for key, lines in blocks.items()}


def below(points, common):
    times = dict(points)
    return points[-1][1] - times[common]


def credit_row(check, kind, worst, other, where):
    expected = {"setup": ("max", "min"), "hold": ("min", "max")}[check]
    if (worst["Path Type"], other["Path Type"]) != expected:
        raise CreditError(f"{where}: path types {worst['Path Type']} and {other['Path Type']}, expected {' and '.join(expected)}")
    if (worst["Startpoint"], worst["Endpoint"]) != (other["Startpoint"], other["Endpoint"]):
        raise CreditError(f"{where}: the other check's path joins other registers")
    for side in ("launch", "capture"):
        if [pin for pin, _ in worst[side]] != [pin for pin, _ in other[side]]:
            raise CreditError(f"{where}: the {side} clock path differs between the two checks")

    # last common pin of launch and capture, walking down from the clock's source
    common = None
    for (launch_pin, _), (capture_pin, _) in zip(worst["launch"], worst["capture"]):
        if launch_pin != capture_pin:
            break
        common = launch_pin
    if common is None:
        raise CreditError(f"{where}: launch and capture clock paths share no pin")

    # a max path launches late and captures early, a min path the reverse, so the pair gives both
    # extremes of each side; half of each side's late-early spread below the common pin is what the
    # unshared clock path costs against clocks timed at their mean
    late, early = (worst, other) if check == "setup" else (other, worst)
    spread = (below(late["launch"], common) - below(early["launch"], common)
              + below(early["capture"], common) - below(late["capture"], common))
    credit = (worst["pessimism"] if check == "setup" else -worst["pessimism"]) + 0.0
    if credit < -0.005:
        raise CreditError(f"{where}: a clock reconvergence credit of {credit:.2f} ps counts against the path")
    return {
        "slack": worst["slack"],
        "credit": credit,
        "common": common,
        "launch": below(worst["launch"], common),
        "capture": below(worst["capture"], common),
        "unshared": spread / 2,
        "start": worst["Startpoint"],
        "end": worst["Endpoint"],
    }


def credit_table(folder, session, where):
    path = folder / "credit.rpt"
    if not path.is_file():
        raise CreditError(f"no {path}")
    if not session["credit"]:
        raise CreditError(f"{where}: the session summary lists no crossing kinds")
    blocks = read_credit(path)
    rows = {}
    for (check, kind), found in session["credit"].items():
        if found is None:
            raise CreditError(f"{where}: no {check} path for the crossing kind {kind}")
        for label in ("worst", "other"):
            if (check, kind, label) not in blocks:
                raise CreditError(f"{path}: no {check} {kind} {label} path")
        row = credit_row(check, kind, blocks[(check, kind, "worst")], blocks[(check, kind, "other")],
                         f"{path}, {check} {kind}")
        if abs(row["slack"] - found[0]) > 0.011 or (row["start"], row["end"]) != found[1:]:
            raise CreditError(f"{path}, {check} {kind}: the report's path ({row['slack']:.2f} ps, {row['start']} -> "
                              f"{row['end']}) is not the one the search found ({found[0]:.2f} ps)")
        rows[(check, kind)] = row
    return rows


def kind_order(kind):
    inside = kind.startswith("inside:")
    return (inside, kind.split(":")[-1].split(">")[0] != "top", kind)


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
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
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
            if session.get("spare_clocks", "0") != "0":
                lines.append(f"       spare flops with tied clocks, apart from the unclocked count: {session['spare_clocks']}")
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

    # every session's credit report is read, and the table shows setup and hold at their own corners
    credits = {}
    for (mode, corner), session in sessions.items():
        try:
            credits[(mode, corner)] = credit_table(Path(options.reports) / f"{mode}_{corner}", session, f"{mode} {corner}")
        except CreditError as error:
            failed.append(f"clock credit: {error}")
    lines.append("clock reconvergence credit by kind of crossing, worst path of each kind (ps)")
    lines.append("  credit: the timer's credit for the clock path that launch and capture share, down to the common pin")
    lines.append("  launch, capture: clock path delay below the common pin on each side, as the path times it")
    lines.append("  unshared: half the late-early spread of both sides below the common pin")
    for mode in options.modes:
        for check, corner in (("setup", options.setup_corner), ("hold", options.hold_corner)):
            lines.append("")
            lines.append(f"  {mode} mode, {check} at the {corner} corner")
            if (mode, corner) not in credits:
                lines.append("    no table: the session is missing or its credit report cannot be read")
                failed.append(f"clock credit: no {check} table for {mode} {corner}")
                continue
            header = (f"    {'kind':22} {'slack':>8} {'credit':>7} {'launch':>7} {'capture':>8} {'unshared':>9}"
                      f"  common pin; path")
            lines += [header, "    " + "-" * (len(header) - 4)]
            rows = credits[(mode, corner)]
            for kind in sorted({kind for kind_check, kind in rows if kind_check == check}, key=kind_order):
                row = rows[(check, kind)]
                lines.append(f"    {kind:22} {row['slack']:8.2f} {row['credit']:7.2f} {row['launch']:7.2f} "
                             f"{row['capture']:8.2f} {row['unshared']:9.2f}  {row['common']}; "
                             f"{row['start']} -> {row['end']}")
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
