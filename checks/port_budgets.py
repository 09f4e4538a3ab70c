"""Arrivals at every partition pin of the flat timing against the partition's port budgets.

Each arrival must stand inside its limits by the margin of the register that launches it (specification,
Clock structure of release 1.4): an input launched by a register or an input port of the top takes the
top's margin, one launched by partitions only the partitions' margin. An output's arrival is the partition's
own inside delay, launched and counted from the same partition's registers, so it keeps no margin.
"""

import argparse
import re
import sys
from pathlib import Path

# a port list of get_ports, braced or one bare name, as the line's last group
PORTS = r"\[get_ports (?:\{(.+)\}|([^\s{}\[\]]+))\]$"
DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-(max|min)\b.*" + PORTS)
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) " + PORTS)
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) ")
CASE = re.compile(r"^set_case_analysis (\S+) " + PORTS)
DRIVER = re.compile(r"^set_driving_cell .*-lib_cell (\S+) .*" + PORTS)
LOAD = re.compile(r"^set_load -pin_load (\S+) " + PORTS)
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(.+?)\}\]")
IGNORED = ("#", "current_design", "set_propagated_clock", "set_timing_derate", "set_max_", "set_min_")
SHOWN = 8


class Failure(Exception):
    pass


def ports(match):
    """The ports of a line that PORTS ends, braced or bare."""
    braced, bare = match.groups()[-2:]
    return (braced if braced is not None else bare).split()


def port_group(port):
    group = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"^(in|out|cb|vec)_.*", r"\1_*", group)


# budgets, from the plain constraints of one partition and mode
def read_budget(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    budget = {"ports": {}, "references": set(), "case": {}, "uncertainty": {}, "driver": {}, "load": {}}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith(IGNORED):
            continue
        if match := DELAY.match(line):
            direction, value, side = match.groups()[:3]
            for port in ports(match):
                entry = budget["ports"].setdefault(port, {"direction": direction})
                entry[side] = float(value)
            if reference := REFERENCE.search(line):
                budget["references"].add(reference.group(1))
        elif match := CLOCK.match(line):
            budget["clock"], budget["period"], budget["clock_port"] = match.group(1), float(match.group(2)), " ".join(ports(match))
        elif match := UNCERTAINTY.match(line):
            budget["uncertainty"][match.group(1)] = float(match.group(2))
        elif match := CASE.match(line):
            for port in ports(match):
                budget["case"][port] = match.group(1)
        elif match := DRIVER.match(line):
            for port in ports(match):
                budget["driver"][port] = match.group(1)
        elif match := LOAD.match(line):
            for port in ports(match):
                budget["load"][port] = float(match.group(1))
        else:
            raise Failure(f"{path}: a line that the budget check does not read: {line[:100]}")
    if "period" not in budget or not budget["ports"]:
        raise Failure(f"{path} has no clock or no port delays")
    for side in ("setup", "hold"):
        if side not in budget["uncertainty"]:
            raise Failure(f"{path} has no {side} uncertainty")
    for port, entry in budget["ports"].items():
        if "max" not in entry or "min" not in entry:
            raise Failure(f"{path}: {port} lacks a -max or a -min delay")
    return budget


def limits(budget, port):
    """Late and early limits of a port's arrival, counted from the mean clock at the partition's registers.

    An input's arrival is the outside delay that it uses. An output's is the inside delay, which the
    partition keeps within the period less the outside delay and the setup uncertainty, and no earlier
    than the hold uncertainty less the outside minimum.
    """
    entry = budget["ports"][port]
    if entry["direction"] == "input":
        return entry["max"], entry["min"]
    return (budget["period"] - entry["max"] - budget["uncertainty"]["setup"],
            budget["uncertainty"]["hold"] - entry["min"])


def launch_margin(options, session, instance, port, direction, path):
    """The launching register's kind and its margin (ps)."""
    if direction == "output":
        return "own", 0.0
    owners = session["launch"].get((instance, port))
    if not owners or owners == ["none"]:
        raise Failure(f"{path} names no launching register of {instance}/{port}")
    if "top" in owners:
        return "top", options.margin_top
    return "partition", options.margin_partition


# arrivals, from one flat timing session
def read_arrivals(path, instances):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    session = {"means": {}, "ports": {}, "launch": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("mode", "corner") and len(words) == 2:
            session[words[0]] = words[1]
        elif words[0] == "mean" and len(words) == 4:
            session["means"][words[1]] = float(words[2])
        elif words[0] == "launch" and len(words) == 4:
            if words[1] in instances:
                session["launch"][(words[1], words[2])] = words[3].split(",")
        elif words[0] == "port" and len(words) == 6:
            instance, port, direction, late, early = words[1:]
            if instance not in instances:
                continue
            if late in ("constant", "open"):
                value = (late, early)
            elif late == "none":
                value = ("none", None)
            else:
                value = (float(late), float(early))
            session["ports"][(instance, port)] = (direction, value)
        else:
            raise Failure(f"{path}:{number}: a line that the budget check does not read: {line[:100]}")
    for instance in instances:
        if instance not in session["means"]:
            raise Failure(f"{path} has no clock mean of {instance}")
    return session


def check(options):
    budgets = {}
    for pair in options.sdc:
        mode, path = pair.split("=", 1)
        budgets[mode] = read_budget(path)
    for mode in options.modes:
        if mode not in budgets:
            raise Failure(f"no constraints of {options.level} in mode {mode}")

    excess = []
    checked = 0
    untimed = []
    constant = {}
    worst = {}
    for mode in options.modes:
        budget = budgets[mode]
        skipped = {budget["clock_port"], *budget["case"]}
        for corner in options.corners:
            path = Path(options.flat) / f"{mode}_{corner}" / "handoff_budget.txt"
            session = read_arrivals(path, options.instances)
            if session.get("mode") != mode or session.get("corner") != corner:
                raise Failure(f"{path} names mode {session.get('mode')} and corner {session.get('corner')}")
            for instance in options.instances:
                for port in budget["ports"]:
                    if (instance, port) not in session["ports"]:
                        raise Failure(f"{path} has no arrival at {instance}/{port}")
                for (owner, port), (direction, value) in session["ports"].items():
                    if owner != instance or port in skipped:
                        continue
                    if port not in budget["ports"]:
                        raise Failure(f"{instance}/{port} has an arrival in {mode} {corner} but {options.level} "
                                      f"has no budget for it")
                    if budget["ports"][port]["direction"] != direction:
                        raise Failure(f"{instance}/{port} is an {direction} in the flat timing and an "
                                      f"{budget['ports'][port]['direction']} in the budget")
                    if value[0] in ("constant", "open"):
                        constant.setdefault((instance, mode, corner, value[0]), []).append(port)
                        continue
                    if value[0] == "none":
                        untimed.append(f"{instance}/{port} {mode} {corner}")
                        continue
                    late, early = value
                    checked += 1
                    late_limit, early_limit = limits(budget, port)
                    launcher, margin = launch_margin(options, session, instance, port, direction, path)
                    if late > late_limit - margin + 1e-6:
                        excess.append((late - late_limit + margin,
                                       f"{instance} {port} {mode} {corner}: late {late:.2f} ps, budget {late_limit:.1f} "
                                       f"less the {launcher} margin {margin:g}, over by {late - late_limit + margin:.2f}"))
                    if early < early_limit + margin - 1e-6:
                        excess.append((early_limit + margin - early,
                                       f"{instance} {port} {mode} {corner}: early {early:.2f} ps, budget {early_limit:.1f} "
                                       f"plus the {launcher} margin {margin:g}, under by {early_limit + margin - early:.2f}"))
                    key = (instance, port_group(port), direction, mode)
                    entry = worst.setdefault(key, {"late": None, "early": None, "margins": set()})
                    entry["margins"].add(f"{launcher} {margin:g}")
                    if entry["late"] is None or late - late_limit + margin > entry["late"][0] - entry["late"][3] + entry["late"][4]:
                        entry["late"] = (late, port, corner, late_limit, margin)
                    if entry["early"] is None or early - early_limit - margin < entry["early"][0] - entry["early"][3] - entry["early"][4]:
                        entry["early"] = (early, port, corner, early_limit, margin)
    return budgets, worst, excess, untimed, constant, checked


def table(options, budgets, worst, excess, untimed, constant):
    lines = [f"port budgets of {options.level}", ""]
    for mode, budget in budgets.items():
        lines.append(f"{mode}: clock {budget['clock']} on port {budget['clock_port']}, period {budget['period']:g} ps, "
                     f"uncertainty setup {budget['uncertainty']['setup']:g} ps and hold "
                     f"{budget['uncertainty']['hold']:g} ps, case analysis "
                     f"{', '.join(f'{port} = {value}' for port, value in budget['case'].items()) or 'none'}")
        lines.append(f"{mode}: delays count from the clock at {', '.join(sorted(budget['references'])) or 'the clock port'}")
    lines.append("")

    header = (f"{'ports':12} {'direction':9} {'mode':6} {'outside max':>11} {'outside min':>11} {'late limit':>10} "
              f"{'early limit':>11} {'driver':20} {'load fF':>7}")
    lines += [header, "-" * len(header)]
    for mode, budget in budgets.items():
        groups = {}
        for port, entry in budget["ports"].items():
            values = (entry["max"], entry["min"], *limits(budget, port), budget["driver"].get(port),
                      budget["load"].get(port))
            groups.setdefault((port_group(port), entry["direction"]), set()).add(values)
        for (group, direction), values in sorted(groups.items()):
            if len(values) > 1:
                raise Failure(f"{options.level} {mode}: the ports {group} do not share one budget")
            high, low, late, early, driver, load = values.pop()
            lines.append(f"{group:12} {direction:9} {mode:6} {high:11.1f} {low:11.1f} {late:10.1f} {early:11.1f} "
                         f"{driver or '-':20} {'-' if load is None else format(load, 'g'):>7}")
    lines.append("")
    lines.append("an input's limits bound the outside delay that it uses, an output's the inside delay")
    lines.append("")

    lines.append(f"arrivals in each slot from the mean clock at the slot's registers (ps), the latest and the earliest "
                 f"over the corners {', '.join(options.corners)}")
    lines.append("")
    lines.append(f"each arrival must stand inside its limit by the margin of its launching register: "
                 f"{options.margin_top:g} ps for the top's, {options.margin_partition:g} ps for a partition's")
    lines.append("")
    header = (f"{'slot':9} {'ports':12} {'direction':9} {'mode':6} {'late':>8} {'limit':>7} {'corner':8} "
              f"{'early':>8} {'limit':>7} {'corner':8} {'margin':16} verdict")
    lines += [header, "-" * len(header)]
    for (instance, group, direction, mode), entry in sorted(worst.items()):
        late, _, late_corner, late_limit, late_margin = entry["late"]
        early, _, early_corner, early_limit, early_margin = entry["early"]
        verdict = []
        if late > late_limit - late_margin + 1e-6:
            verdict.append(f"late over by {late - late_limit + late_margin:.1f}")
        if early < early_limit + early_margin - 1e-6:
            verdict.append(f"early under by {early_limit + early_margin - early:.1f}")
        lines.append(f"{instance:9} {group:12} {direction:9} {mode:6} {late:8.1f} {late_limit:7.1f} {late_corner:8} "
                     f"{early:8.1f} {early_limit:7.1f} {early_corner:8} {', '.join(sorted(entry['margins'])):16} "
                     f"{', '.join(verdict) or 'holds'}")
    lines.append("")
    reasons = {"constant": "held constant by case analysis", "open": "on a net without a driver or a load"}
    for (instance, mode, corner, reason), ports in sorted(constant.items()):
        lines.append(f"{instance} {mode} {corner}: {len(ports)} pins untimed, {reasons[reason]}")
    lines.append("")
    if excess or untimed:
        lines.append(f"FAIL {len(excess)} arrivals outside the budget, {len(untimed)} pins untimed")
    else:
        lines.append("every arrival lies within its budget, by its margin, in every slot, mode and corner")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH of the partition's plain constraints")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", help="write the budget table here")
    parser.add_argument("--margin-top", type=float, required=True, help="ps, an arrival launched by the top")
    parser.add_argument("--margin-partition", type=float, required=True, help="ps, an arrival launched by a partition")
    options = parser.parse_args()

    try:
        budgets, worst, excess, untimed, constant, checked = check(options)
        lines = table(options, budgets, worst, excess, untimed, constant)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    if options.table:
        Path(options.table).write_text("\n".join(lines) + "\n")

    excess.sort(key=lambda item: -item[0])
    for _, text in excess[:SHOWN]:
        print(f"FAIL {text}")
    if len(excess) > SHOWN:
        print(f"FAIL and {len(excess) - SHOWN} more arrivals outside the budget")
    for text in untimed[:SHOWN]:
        print(f"FAIL untimed {text}")
    if len(untimed) > SHOWN:
        print(f"FAIL and {len(untimed) - SHOWN} more untimed pins")
    sessions = len(options.modes) * len(options.corners)
    if excess or untimed:
        print(f"port budgets of {options.level}: FAIL in {', '.join(options.instances)} over {sessions} sessions")
        sys.exit(1)
    print(f"port budgets of {options.level}: PASS, every arrival in {', '.join(options.instances)} within its budget by its margin, "
          f"{checked} arrivals over {sessions} sessions ({', '.join(options.modes)} at {', '.join(options.corners)})")


if __name__ == "__main__":
    main()
