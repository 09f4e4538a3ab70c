"""Table of the unit's shift power and macro accesses, one column for each release that was run."""

import argparse
import re
import sys
from pathlib import Path

MACRO_LEVEL = re.compile(r"^  macro level (\S+): (\d+) macros, enable asserted on (\d+) macro edges, (\d+) writes, "
                         r"(\d+) words changed", re.M)
WINDOW = re.compile(r"activity of \d+ scopes from edge (\d+) to edge (\d+)")


def read_release(folder):
    """Power by part and accesses by level of one release, or the reason that they are missing."""
    power_path = folder / "power.tsv"
    log_path = folder / "simulation.log"
    for path in (power_path, log_path):
        if not path.is_file():
            return None, f"no file {path}"
    power = {}
    for line in power_path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 2:
            continue
        power[fields[0]] = fields[1:]
    log = log_path.read_text()
    accesses = {level: [int(value) for value in values] for level, *values in MACRO_LEVEL.findall(log)}
    window = WINDOW.search(log)
    if "total" not in power or not accesses or not window:
        return None, f"no power total, macro accesses or activity window in {folder}"
    return {"power": power, "accesses": accesses, "window": window.groups()}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", required=True, help="LABEL=FOLDER of one release's run")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    releases = {}
    failed = False
    for item in options.release:
        label, folder = item.split("=", 1)
        releases[label], reason = read_release(Path(folder))
        if reason:
            print(f"FAIL  release {label}: {reason}")
            failed = True
    present = {label: data for label, data in releases.items() if data}

    labels = list(releases)
    width = max(15, 2 + max(len(label) for label in labels) + len(" cells"))
    lines = ["Shift power of the unit at the typical corner, clk 10 ns, scan_en 1, in mW"]
    for label, data in present.items():
        first, last = data["window"]
        lines.append(f"{label}: activity of rising edges {first} to {last} of the unit's shift simulation")
    lines += ["", "part".ljust(20) + "".join(f"{label} cells".rjust(width) + f"{label} mW".rjust(width) for label in labels)]

    parts = []
    for data in present.values():
        parts += [part for part in data["power"] if part not in parts and not part.endswith("_pins")]
    names = {"top": "top's own cells", "macros": "macros (estimate)", "total": "total (estimate)"}
    for part in parts:
        row = names.get(part, part).ljust(20)
        for label in labels:
            data = releases[label]
            values = data["power"][part] if data and part in data["power"] else ["-"] * 5
            row += values[0].rjust(width) + values[4].rjust(width)
        lines.append(row)
    for kind in ("annotated_pins", "unannotated_pins"):
        row = kind.replace("_", " ").ljust(20)
        for label in labels:
            data = releases[label]
            row += "".rjust(width) + (data["power"][kind][0] if data and kind in data["power"] else "-").rjust(width)
        lines.append(row)

    lines += ["", "Macro accesses over the whole shift, summed over each level's macros",
              "level".ljust(12) + "item".ljust(16) + "".join(label.rjust(width) for label in labels)]
    for level in options.levels:
        for index, item in enumerate(("macros", "enable edges", "writes", "words changed")):
            row = level.ljust(12) + item.ljust(16)
            for label in labels:
                data = releases[label]
                value = data["accesses"].get(level) if data else None
                row += (str(value[index]) if value else "-").rjust(width)
            lines.append(row)

    lines += ["", "The macros' power rests on the SRAM Liberty, which has a typical corner only and charges every "
              "clock edge the same, access or not; the totals include it."]
    text = "\n".join(lines) + "\n"
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    print(text, end="")
    print(f"shift power table: {'FAIL' if failed else 'PASS'} ({options.out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
