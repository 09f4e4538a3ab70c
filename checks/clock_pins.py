#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="clock arrival at the partition clock pins and the port registers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", type=int, required=True, help="partition clock pins expected")
    parser.add_argument("--max-spread", type=float, required=True,
                        help="ps between the partitions' registers, each clocked at its pin plus its view's insertion")
    parser.add_argument("--max-slew", type=float, required=True, help="ps at a partition clock pin, slowest corner")
    parser.add_argument("--max-port-offset", type=float, required=True, help="ps of a port register from the mean")
    parser.add_argument("--plan-register-spread", type=float, required=True,
                        help="plan's bound, ps between the partitions' registers (pin plus the view's insertion)")
    parser.add_argument("--plan-aim-offset", type=float, required=True,
                        help="plan's bound, ps of a port register from the aim, the mean of the partitions' registers")
    parser.add_argument("--plan-mean-offset", type=float, required=True, help="plan's bound, ps of the top's mean from the aim")
    args = parser.parse_args()

    rows = {}
    with open(args.report) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            rows.setdefault(row["corner"], []).append(row)

    failures = []
    plan = []
    for corner in args.corners:
        found = rows.get(corner, [])
        pins = [row for row in found if row["kind"] == "partition"]
        ports = [row for row in found if row["kind"] == "port_register"]
        means = [float(row["latency_ps"]) for row in found if row["kind"] == "mean"]
        if len(pins) != args.partitions or not ports or len(means) != 1:
            failures.append(f"{corner}: {len(pins)} partition pins, {len(ports)} port registers, {len(means)} means in the report")
            continue

        latencies = [float(row["latency_ps"]) for row in pins]
        spread = max(latencies) - min(latencies)
        cells = sorted({row["driver"] for row in pins})
        offsets = [(abs(float(row["latency_ps"]) - means[0]), row["pin"]) for row in ports]
        worst_offset, worst_port = max(offsets)
        print(f"{corner}: partition clock pins {min(latencies):.1f} to {max(latencies):.1f} ps (spread {spread:.1f}), "
              f"drivers {', '.join(cells)}; port registers within {worst_offset:.1f} ps of the mean {means[0]:.1f} ({worst_port})")
        registers = [float(row["latency_ps"]) + float(row["insertion_ps"]) for row in pins]
        register_spread = max(registers) - min(registers)
        aim = sum(registers) / len(registers)
        aim_offset, aim_port = max((abs(float(row["latency_ps"]) - aim), row["pin"]) for row in ports)
        print(f"{corner}: partitions' registers {min(registers):.1f} to {max(registers):.1f} ps (spread "
              f"{register_spread:.1f}), aim {aim:.1f}; the top's mean {means[0] - aim:+.1f} ps from the aim; "
              f"port registers within {aim_offset:.1f} ps of the aim ({aim_port})")
        for row, registers_at in zip(pins, registers):
            print(f"  {row['pin']:16s} {float(row['latency_ps']):7.1f} ps  slew {float(row['slew_ps']):5.1f} ps  {row['driver']}"
                  f"  insertion {float(row['insertion_ps']):6.1f} ps  registers {registers_at:7.1f} ps")


        if len(cells) != 1:
            failures.append(f"{corner}: partition clock pins driven by {', '.join(cells)}, not one cell")
        if corner == args.corners[0]:
            for row in pins:
                if float(row["slew_ps"]) > args.max_slew:
                    failures.append(f"{corner}: slew {float(row['slew_ps']):.1f} ps at {row['pin']}, over {args.max_slew}")
        if register_spread > args.max_spread:
            failures.append(f"{corner}: partitions' registers spread {register_spread:.1f} ps, over {args.max_spread}")
        for figure, value, bound in (("partitions' registers spread", register_spread, args.plan_register_spread),
                                     ("port registers from the aim", aim_offset, args.plan_aim_offset),
                                     ("the top's mean from the aim", abs(means[0] - aim), args.plan_mean_offset)):
            verdict = "within" if value <= bound else "MISSES"
            plan.append(f"{corner}: {figure} {value:.1f} ps, {verdict} the plan's {bound:g} ps")
        if worst_offset > args.max_port_offset:
            failures.append(f"{corner}: port register {worst_port} {worst_offset:.1f} ps from the mean, over {args.max_port_offset}")

    # the plan's bounds in a build are figures of the structure, reported here; the check's verdict rests
    # on the specification's limits above
    for line in plan:
        print(f"plan {line}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock pins: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
