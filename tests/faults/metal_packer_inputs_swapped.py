"""Copy of the top's netlist in which two inputs of the gate that forms one packer register's data are swapped.

The gate is found from the register's data pin back through buffers, and the two pins come from different
groups of its function (A1 and B1 of an AO32, say), so the register's next state changes.
"""

import argparse
import re
import sys
from pathlib import Path

NAME = r"\\\S+\s|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S*\s|[^()\\])*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
# buffers and delay cells pass their input on unchanged
BUFFER = re.compile(r"(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_packer.m_axis_tdata[16]$_DFFE_PP_")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name

    if options.register not in instances:
        print(f"no register {options.register} in {options.netlist}")
        return 1
    net = instances[options.register][1].get("D")
    gate = None
    for _ in range(16):
        if net not in drivers:
            print(f"{options.register}: no driver of {net}")
            return 1
        gate = drivers[net]
        master = instances[gate][0].group(1)
        if not BUFFER.match(master):
            break
        net = instances[gate][1]["A"]

    match, pins = instances[gate]
    master = match.group(1)
    # pins of one letter and a number form a group (A1 and A2 of an AO32); a gate whose inputs are single
    # letters (an AND2, say) is taken as one group, since its inputs are interchangeable
    inputs = sorted(pin for pin in pins if pin not in OUTPUTS)
    numbered = any(re.search(r"\d$", pin) for pin in inputs)
    groups = {}
    for pin in inputs:
        groups.setdefault(re.sub(r"\d+$", "", pin) if numbered else "", []).append(pin)
    if len(groups) < 2:
        print(f"{gate} ({master}): its inputs form one group, and a swap would change nothing")
        return 1
    first, second = (groups[group][0] for group in sorted(groups)[:2])
    if pins[first] == pins[second]:
        print(f"{gate} ({master}): {first} and {second} are on one net {pins[first]}")
        return 1

    # an escaped name ends at white space, so it keeps one before the closing parenthesis
    def swapped(found):
        pin = found.group(1)
        if pin not in (first, second):
            return found.group(0)
        net = pins[second if pin == first else first]
        return f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"

    body = CONNECTION.sub(swapped, match.group(3))
    start, end = match.span(3)
    Path(options.output).write_text(text[:start] + body + text[end:])
    print(f"{gate} ({master}), which forms the data of {options.register}: {first} and {second} swapped "
          f"({pins[first]} and {pins[second]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
