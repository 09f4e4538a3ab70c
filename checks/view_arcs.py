#!/usr/bin/env python3
"""Compares the pins and timing arcs of two Liberty views of one block."""

import argparse
import re
import sys


def arcs(path):
    text = open(path).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
    if len(cells) != 1:
        sys.exit(f"FAIL {path}: expected one cell, found {len(cells)}")
    pins = {}
    found = set()
    stack = []
    pin = None
    timing = None
    for number, line in enumerate(text.splitlines(), 1):
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind in ("pin", "bus"):
                pin = name
                pins.setdefault(pin, None)
            elif kind == "timing":
                timing = {}
            continue
        if re.match(r"\s*\}", line):
            if not stack:
                sys.exit(f"FAIL {path}:{number}: unbalanced braces")
            kind = stack.pop()
            if kind == "timing":
                # a clock tree path arc has no related pin
                if "related_pin" not in timing and "clock_tree_path" not in timing.get("timing_type", ""):
                    sys.exit(f"FAIL {path}:{number}: a timing group of {pin} has no related_pin")
                found.add((pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                           timing.get("timing_sense", "")))
                timing = None
            elif kind in ("pin", "bus"):
                pin = None
            continue
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute:
            key, value = attribute.groups()
            if timing is not None and key in ("related_pin", "timing_type", "timing_sense"):
                timing[key] = value
            elif pin is not None and timing is None and key == "direction" and stack[-1] in ("pin", "bus"):
                pins[pin] = value
    if stack:
        sys.exit(f"FAIL {path}: {len(stack)} groups left open")
    if not pins or not found:
        sys.exit(f"FAIL {path}: no pins or no timing arcs read")
    return pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, nargs="+")
    parser.add_argument("--new", required=True, nargs="+")
    args = parser.parse_args()
    if len(args.base) != len(args.new):
        sys.exit("FAIL give as many new views as base views")

    failed = 0
    for base, new in zip(args.base, args.new):
        base_pins, base_arcs = arcs(base)
        new_pins, new_arcs = arcs(new)
        for pin in sorted(set(base_pins) ^ set(new_pins)):
            print(f"FAIL {new}: pin {pin} {'missing' if pin in base_pins else 'added'}")
            failed += 1
        for pin in sorted(set(base_pins) & set(new_pins)):
            if base_pins[pin] != new_pins[pin]:
                print(f"FAIL {new}: pin {pin} is {new_pins[pin]}, was {base_pins[pin]}")
                failed += 1
        for arc in sorted(base_arcs - new_arcs):
            print(f"FAIL {new}: arc {arc[1]} -> {arc[0]} ({arc[2]} {arc[3]}) missing")
            failed += 1
        for arc in sorted(new_arcs - base_arcs):
            print(f"FAIL {new}: arc {arc[1]} -> {arc[0]} ({arc[2]} {arc[3]}) added")
            failed += 1
        print(f"{new}: {len(new_pins)} pins and {len(new_arcs)} arcs against {len(base_pins)} and {len(base_arcs)} of {base}")
    if failed:
        sys.exit(f"FAIL {failed} differences in pins and arcs")
    print("pins and arcs equal in every view")


if __name__ == "__main__":
    main()
