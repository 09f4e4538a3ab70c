#!/usr/bin/env python3
import argparse
import csv
import sys

KINDS = {"port_register": "port register", "partition_driver": "partition driver"}


def fail(message):
    sys.exit(f"FAIL clock moves: {message}")


def read(path, corners):
    rows = {}
    try:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                rows.setdefault(row["corner"], []).append(row)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    figures = {}
    for corner in corners:
        found = rows.get(corner, [])
        pins = [row for row in found if row["kind"] == "partition"]
        means = [float(row["latency_ps"]) for row in found if row["kind"] == "mean" and row["pin"] == "all registers"]
        if not pins or len(means) != 1:
            fail(f"{path}: {corner} has {len(pins)} partition pins and {len(means)} means of all registers")
        registers = [float(row["latency_ps"]) + float(row["insertion_ps"]) for row in pins]
        aim = sum(registers) / len(registers)
        offsets = {}
        for kind in KINDS:
            members = {row["pin"]: float(row["latency_ps"]) - aim for row in found if row["kind"] == kind}
            if not members:
                fail(f"{path}: {corner} has no {KINDS[kind]} rows")
            offsets[kind] = members
        streams = {row["pin"]: float(row["latency_ps"]) for row in found if row["kind"] == "mean" and "stream" in row["pin"]}
        if len(streams) != 2:
            fail(f"{path}: {corner} has {len(streams)} stream register means, not 2")
        figures[corner] = dict(aim=aim, spread=max(registers) - min(registers), mean=means[0] - aim, offsets=offsets,
                               streams=streams)
    return figures


def main():
    parser = argparse.ArgumentParser(description="movement of the clock check's figures between builds")
    parser.add_argument("builds", nargs="+", help="NAME=clock_pins.tsv of each build")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--max-spread-move", type=float, required=True)
    parser.add_argument("--max-mean-move", type=float, required=True)
    parser.add_argument("--max-register-move", type=float, required=True,
                        help="ps that a port register or partition driver may move against the aim")
    args = parser.parse_args()

    builds = {}
    for item in args.builds:
        name, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not NAME=PATH")
        builds[name] = read(path, args.corners)
    if len(builds) < 2:
        fail("fewer than two builds")

    failures = []
    names = list(builds)
    print("figure (ps)".ljust(44) + "".join(f"{name:>16s}" for name in names) + "      move  bound")
    for corner in args.corners:
        for figure, key, bound in (("aim", "aim", None), ("spread of the partitions' registers", "spread", args.max_spread_move),
                                   ("the top's mean from the aim", "mean", args.max_mean_move)):
            values = [builds[name][corner][key] for name in names]
            move = max(values) - min(values)
            print(f"{corner} {figure}".ljust(44) + "".join(f"{value:16.1f}" for value in values)
                  + f"  {move:8.1f}  {'--' if bound is None else f'{bound:g}'}")
            if bound is not None and move > bound:
                failures.append(f"{corner}: {figure} moves {move:.1f} ps between builds, over {bound:g}")
        for stream in sorted(builds[names[0]][corner]["streams"]):
            values = [builds[name][corner]["streams"].get(stream) for name in names]
            if None in values:
                fail(f"{corner}: {stream} missing in a build")
            print(f"{corner} {stream}, mean latency".ljust(44) + "".join(f"{value:16.1f}" for value in values)
                  + f"  {max(values) - min(values):8.1f}  --")
        for kind, label in KINDS.items():
            common = set.intersection(*(set(builds[name][corner]["offsets"][kind]) for name in names))
            if not common:
                fail(f"{corner}: no {label} is in every build")
            moves = sorted(((max(values) - min(values), pin) for pin in common
                            for values in [[builds[name][corner]["offsets"][kind][pin] for name in names]]), reverse=True)
            worst, pin = moves[0]
            extremes = [max(abs(value) for value in builds[name][corner]["offsets"][kind].values()) for name in names]
            print(f"{corner} {label}s, furthest from the aim".ljust(44) + "".join(f"{value:16.1f}" for value in extremes))
            print(f"{corner} {label}s in every build: {len(common)}, the largest move {worst:.1f} ps ({pin}), "
                  f"bound {args.max_register_move:g}")
            if worst > args.max_register_move:
                failures.append(f"{corner}: {label} {pin} moves {worst:.1f} ps against the aim, over {args.max_register_move:g}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock moves: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
