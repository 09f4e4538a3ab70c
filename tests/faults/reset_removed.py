"""Copy of a gate-level netlist in which one register no longer sees its synchronous reset.

The reset reaches a register through a gate in front of its D pin. That gate's reset input is tied to the
value that the reset tree holds out of reset, so the register keeps its function and loses only its reset.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as u_sequencer.valid[1]")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port")
    parser.add_argument("--depth", type=int, default=4)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((master, name.lstrip("\\"), dict(CONNECTION.findall(body)), match.span(3)))
    drivers = {}
    loads = {}
    for index, (master, name, pins, _) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = index
            else:
                loads.setdefault(net, []).append((index, pin))

    # reset tree and the value of each of its nets out of reset
    idle = {options.reset: 1}
    pending = [options.reset]
    while pending:
        net = pending.pop()
        for index, pin in loads.get(net, []):
            master, _, pins, _ = cells[index]
            if master.startswith(("BUF", "HB")) and pin == "A":
                output, value = pins["Y"], idle[net]
            elif master.startswith("INV") and pin == "A":
                output, value = pins["Y"], 1 - idle[net]
            elif master.startswith("SDFH") and pin == "D":
                output, value = pins["QN"], 1 - idle[net]
            else:
                continue
            if output not in idle:
                idle[output] = value
                pending.append(output)

    registers = [index for index, (master, name, _, _) in enumerate(cells)
                 if master.startswith(("SDF", "DFF")) and name.split("$")[0] == options.register]
    if len(registers) != 1:
        print(f"expected one register {options.register}, found {len(registers)}")
        return 1
    register = cells[registers[0]]

    # nearest gate in front of D that takes the reset
    level = [drivers.get(register[2]["D"])]
    for _ in range(options.depth):
        following = []
        for index in level:
            if index is None:
                continue
            master, name, pins, span = cells[index]
            if master.startswith(("SDF", "DFF")):
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    continue
                if net in idle:
                    body = text[span[0]:span[1]]
                    changed = re.sub(rf"\.{pin}\s*\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b{idle[net]})", body)
                    Path(options.output).write_text(text[:span[0]] + changed + text[span[1]:])
                    print(f"{options.register}: pin {pin} of {master} {name} tied to {idle[net]} instead of "
                          f"the reset net {net}")
                    return 0
                following.append(drivers.get(net))
        level = following
    print(f"no gate within {options.depth} levels in front of {options.register} takes the reset")
    return 1


if __name__ == "__main__":
    sys.exit(main())
