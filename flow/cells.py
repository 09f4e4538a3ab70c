"""Cell counts, areas and threshold mix of a synthesized or placed netlist."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    masters = Counter()
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS and master not in modules:
            masters[master] += 1
    return masters


def threshold(master):
    suffix = master.rsplit("_", 1)[-1]
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(suffix, "other")


def summarize(masters, sizes):
    summary = Counter()
    vt = Counter()
    for master, count in masters.items():
        width, height = sizes.get(master, (0.0, 0.0))
        area = width * height * count
        if master.startswith(("fakeram", "fakeregfile", "rvq_")):
            summary["macros"] += count
            summary["macro_area"] += area
            continue
        summary["cells"] += count
        summary["cell_area"] += area
        if master.startswith(("DFF", "SDF")):
            summary["flops"] += count
        elif master.startswith("ICG"):
            summary["clock_gates"] += count
        elif master.startswith(("BUF", "INV")):
            summary["buffers"] += count
        vt[threshold(master)] += count
    missing = sorted(m for m in masters if m not in sizes)
    return summary, vt, missing


def main():
    netlist_path, lef_paths = sys.argv[1], sys.argv[2:]
    masters = read_instances(netlist_path)
    summary, vt, missing = summarize(masters, read_sizes(lef_paths))
    print(f"cells        {summary['cells']:>9}")
    print(f"cell area    {summary['cell_area']:>12.1f} um2")
    print(f"flops        {summary['flops']:>9}")
    print(f"clock gates  {summary['clock_gates']:>9}")
    print(f"buffers      {summary['buffers']:>9}")
    print(f"macros       {summary['macros']:>9}")
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * vt[name] / max(summary["cells"], 1)
        print(f"{name:<12} {vt[name]:>9} {share:6.1f} %")
    if missing:
        print("no size for: " + " ".join(missing))


if __name__ == "__main__":
    main()
