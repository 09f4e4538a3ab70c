"""Copy of a gate-level netlist in which one memory's read enable pin is moved to the net of its write enable.

In functional mode that memory then reads only while it writes, so a check against a netlist that keeps the
pin on its own net must find a difference at the pin.
"""

import argparse
import re
import sys
from pathlib import Path

# read enable and write enable pins of each memory macro
ENABLES = {
    "fakeram_256x64": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("ren_in", "wen_in"),
}
INSTANCE = re.compile(r"^\s*(" + "|".join(ENABLES) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def connection(pin):
    return re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="memory instance, the first by name if not given")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    memories = {match.group(2).lstrip("\\"): match for match in INSTANCE.finditer(text)}
    if not memories:
        print(f"no memory of {', '.join(ENABLES)} in {options.netlist}")
        return 1
    name = options.instance or sorted(memories)[0]
    if name not in memories:
        print(f"no memory {name} in {options.netlist}")
        return 1

    match = memories[name]
    master = match.group(1)
    read_pin, write_pin = ENABLES[master]
    body = match.group(3)
    read = connection(read_pin).findall(body)
    write = connection(write_pin).findall(body)
    if len(read) != 1 or len(write) != 1:
        print(f"{name}: expected one connection each of {read_pin} and {write_pin}")
        return 1
    if read[0] == write[0]:
        print(f"{name}: {read_pin} and {write_pin} are already on one net {read[0]}")
        return 1

    # an escaped name ends at white space, so it keeps one before the closing parenthesis
    net = write[0] + " " if write[0].startswith("\\") else write[0]
    changed = connection(read_pin).sub(lambda found: f".{read_pin}({net})", body)
    start, end = match.span(3)
    Path(options.output).write_text(text[:start] + changed + text[end:])
    print(f"{name} ({master}): {read_pin} moved from {read[0]} to {write[0]}, the net of {write_pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
