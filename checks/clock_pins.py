#!/usr/bin/env python3
import argparse
import csv
import sys

STREAMS = ("input", "output")
STATISTICS = ("mean", "earliest", "latest", "from_mean")


class Table:
    def __init__(self, corners):
        self.corners = corners
        self.rows = {}

    def add(self, figure, basis, bound, corner, value, signed=False):
        row = self.rows.setdefault((figure, basis), {"bound": bound, "signed": signed, "values": {}})
        row["values"][corner] = value

    def failed(self, row):
        if row["bound"] is None:
            return False
        return any(abs(value) > row["bound"] for value in row["values"].values())

    def lines(self):
        width = max([len("figure")] + [len(figure) for figure, _ in self.rows])
        header = f"{'figure':{width}s}  {'basis':5s}  {'bound':>5s}" + "".join(f"  {corner:>7s}" for corner in self.corners)
        yield header + "  verdict"
        for (figure, basis), row in self.rows.items():
            bound = "--" if row["bound"] is None else f"{row['bound']:g}"
            values = ""
            for corner in self.corners:
                value = row["values"].get(corner)
                if value is None:
                    values += f"  {'--':>7s}"
                elif isinstance(value, int):
                    values += f"  {value:7d}"
                else:
                    values += f"  {value:+7.1f}" if row["signed"] else f"  {value:7.1f}"
            verdict = "report" if row["bound"] is None else ("FAIL" if self.failed(row) else "pass")
            yield f"{figure:{width}s}  {basis:5s}  {bound:>5s}{values}  {verdict}"


def main():
    parser = argparse.ArgumentParser(description="clock arrival at the partition clock pins and the top's registers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--partitions", type=int, required=True, help="partition clock pins expected")
    parser.add_argument("--max-spread", type=float, required=True,
                        help="ps between the partitions' registers, each clocked at its pin plus its view's insertion")
    parser.add_argument("--max-slew", type=float, required=True, help="ps at a partition clock pin, slowest corner")
    parser.add_argument("--max-port-offset", type=float, required=True, help="ps of a port register from the top's mean")
    parser.add_argument("--plan-register-spread", type=float, required=True,
                        help="plan's bound, ps between the partitions' registers (pin plus the view's insertion)")
    parser.add_argument("--plan-slew", type=float, required=True,
                        help="plan's bound, ps at a partition clock pin, slowest corner")
    parser.add_argument("--plan-aim-offset", type=float, required=True,
                        help="plan's bound, ps of a port register from the aim, the mean of the partitions' registers")
    parser.add_argument("--plan-mean-offset", type=float, required=True, help="plan's bound, ps of the top's mean from the aim")
    parser.add_argument("--plan-driver-offset", type=float, required=True,
                        help="plan's bound, ps from the aim of a register of the top that drives a partition input")
    args = parser.parse_args()

    rows = {}
    with open(args.report) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            rows.setdefault(row["corner"], []).append(row)

    failures = []
    table = Table(args.corners)
    for corner in args.corners:
        found = rows.get(corner, [])
        pins = [row for row in found if row["kind"] == "partition"]
        ports = [row for row in found if row["kind"] == "port_register"]
        drivers = [row for row in found if row["kind"] == "partition_driver"]
        clock_ports = [row for row in found if row["kind"] == "clock_port"]
        summary = {}
        for row in found:
            if row["kind"] in STATISTICS:
                summary.setdefault((row["kind"], row["pin"]), []).append(float(row["latency_ps"]))
        groups = ["all registers"] + [f"{stream} stream registers" for stream in STREAMS]
        expected = [("mean", "all registers")] + [(statistic, group) for group in groups[1:] for statistic in STATISTICS]
        missing = [f"{statistic} of the {group}" for statistic, group in expected if len(summary.get((statistic, group), [])) != 1]
        if len(pins) != args.partitions or not ports or not drivers or len(clock_ports) != 1 or missing:
            failures.append(f"{corner}: {len(pins)} partition pins, {len(ports)} port registers, {len(drivers)} partition "
                            f"drivers, {len(clock_ports)} clock ports in the report"
                            + (f", no single {', '.join(missing)}" if missing else ""))
            continue
        mean = summary[("mean", "all registers")][0]

        # partition clock pins and their registers
        latencies = [float(row["latency_ps"]) for row in pins]
        spread = max(latencies) - min(latencies)
        cells = sorted({row["driver"] for row in pins})
        offsets = [(abs(float(row["latency_ps"]) - mean), row["pin"]) for row in ports]
        worst_offset, worst_port = max(offsets)
        print(f"{corner}: partition clock pins {min(latencies):.1f} to {max(latencies):.1f} ps (spread {spread:.1f}), "
              f"drivers {', '.join(cells)}; port registers within {worst_offset:.1f} ps of the mean {mean:.1f} ({worst_port})")
        registers = [float(row["latency_ps"]) + float(row["insertion_ps"]) for row in pins]
        register_spread = max(registers) - min(registers)
        aim = sum(registers) / len(registers)
        aim_offset, aim_port = max((abs(float(row["latency_ps"]) - aim), row["pin"]) for row in ports)
        print(f"{corner}: partitions' registers {min(registers):.1f} to {max(registers):.1f} ps (spread "
              f"{register_spread:.1f}), aim {aim:.1f}; the top's mean {mean - aim:+.1f} ps from the aim; "
              f"port registers within {aim_offset:.1f} ps of the aim ({aim_port})")
        for row, registers_at in zip(pins, registers):
            print(f"  {row['pin']:16s} {float(row['latency_ps']):7.1f} ps  slew {float(row['slew_ps']):5.1f} ps  {row['driver']}"
                  f"  insertion {float(row['insertion_ps']):6.1f} ps  registers {registers_at:7.1f} ps")

        # registers of the top that drive partition inputs
        driver_times = [float(row["latency_ps"]) for row in drivers]
        driver_offset, driver_pin = max((abs(float(row["latency_ps"]) - aim), row["pin"]) for row in drivers)
        print(f"{corner}: {len(drivers)} registers drive partition inputs, {min(driver_times):.1f} to "
              f"{max(driver_times):.1f} ps, within {driver_offset:.1f} ps of the aim ({driver_pin})")

        # stream port registers and the clock port
        for stream in STREAMS:
            group = f"{stream} stream registers"
            stream_mean, earliest, latest, from_mean = (summary[(statistic, group)][0] for statistic in STATISTICS)
            print(f"{corner}: {group} mean {stream_mean:.1f} ps, earliest {earliest:.1f}, latest {latest:.1f}, "
                  f"{from_mean:+.1f} ps from the top's mean")
        clock_port = clock_ports[0]
        print(f"{corner}: transition at {clock_port['pin']} {float(clock_port['slew_ps']):.1f} ps, "
              f"driven by {clock_port['driver']} in the constraints")

        # limits
        table.add("spread of the partitions' registers", "limit", args.max_spread, corner, register_spread)
        if register_spread > args.max_spread:
            failures.append(f"{corner}: partitions' registers spread {register_spread:.1f} ps, over {args.max_spread:g}")
        if corner == args.corners[0]:
            slew, slew_pin = max((float(row["slew_ps"]), row["pin"]) for row in pins)
            table.add("slew at a partition clock pin", "limit", args.max_slew, corner, slew)
            for row in pins:
                if float(row["slew_ps"]) > args.max_slew:
                    failures.append(f"{corner}: slew {float(row['slew_ps']):.1f} ps at {row['pin']}, over {args.max_slew:g}")
        table.add("driver cells of the partition clock pins", "limit", 1, corner, len(cells))
        if len(cells) != 1:
            failures.append(f"{corner}: partition clock pins driven by {', '.join(cells)}, not one cell")
        table.add("port register from the top's mean", "limit", args.max_port_offset, corner, worst_offset)
        if worst_offset > args.max_port_offset:
            failures.append(f"{corner}: port register {worst_port} {worst_offset:.1f} ps from the mean, "
                            f"over {args.max_port_offset:g}")

        # the plan's bounds in a build
        table.add("spread of the partitions' registers", "plan", args.plan_register_spread, corner, register_spread)
        if register_spread > args.plan_register_spread:
            failures.append(f"{corner}: partitions' registers spread {register_spread:.1f} ps, "
                            f"over the plan's {args.plan_register_spread:g}")
        if corner == args.corners[0]:
            table.add("slew at a partition clock pin", "plan", args.plan_slew, corner, slew)
            if slew > args.plan_slew:
                failures.append(f"{corner}: slew {slew:.1f} ps at {slew_pin}, over the plan's {args.plan_slew:g}")
        table.add("port register from the aim", "plan", args.plan_aim_offset, corner, aim_offset)
        if aim_offset > args.plan_aim_offset:
            failures.append(f"{corner}: port register {aim_port} {aim_offset:.1f} ps from the aim, "
                            f"over the plan's {args.plan_aim_offset:g}")
        table.add("the top's mean from the aim", "plan", args.plan_mean_offset, corner, mean - aim, signed=True)
        if abs(mean - aim) > args.plan_mean_offset:
            failures.append(f"{corner}: the top's mean {mean - aim:+.1f} ps from the aim, over the plan's {args.plan_mean_offset:g}")
        table.add("partition driver from the aim", "plan", args.plan_driver_offset, corner, driver_offset)
        if driver_offset > args.plan_driver_offset:
            failures.append(f"{corner}: partition driver {driver_pin} {driver_offset:.1f} ps from the aim, "
                            f"over the plan's {args.plan_driver_offset:g}")

        # figures without a bound
        for stream in STREAMS:
            group = f"{stream} stream registers"
            table.add(f"{group}, mean", "--", None, corner, summary[("mean", group)][0])
            table.add(f"{group}, earliest", "--", None, corner, summary[("earliest", group)][0])
            table.add(f"{group}, latest", "--", None, corner, summary[("latest", group)][0])
            table.add(f"{group}, from the top's mean", "--", None, corner, summary[("from_mean", group)][0], signed=True)
        table.add(f"transition at {clock_port['pin']}", "--", None, corner, float(clock_port["slew_ps"]))

    for failure in failures:
        print(f"FAIL {failure}")
    for line in table.lines():
        print(line)
    print("clock pins: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
