import argparse
import csv
import sys
import tomllib
from pathlib import Path

# each macro's estimate from the specification, in mW
ESTIMATE_MW = {"fakeram_256x64": 5.0, "fakeregfile_128x64": 4.0}


def macro_adders(config_path):
    """Each macro's adder from the configuration and the files that it includes, from the project root."""
    config = tomllib.loads(Path(config_path).read_text())
    adders = {}
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        adders.update(macro_adders(path))
    adders.update(config.get("power", {}).get("macro_mw", {}))
    return adders


def main():
    parser = argparse.ArgumentParser(description="power of each SRAM instance in a sign-off power run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--tolerance", type=float, default=0.05, help="allowed share below the estimate")
    options = parser.parse_args()

    adders = macro_adders(options.config)
    rows = list(csv.DictReader(open(options.instances), delimiter="\t"))
    failures = 0
    seen = 0
    print(f"read {options.instances} ({len(rows)} instances) and {options.config}")

    for row in rows:
        cell = row["cell"]
        if cell not in ESTIMATE_MW:
            continue
        seen += 1
        if cell not in adders:
            print(f"fail {row['instance']}: no macro_mw for {cell} in the configuration")
            failures += 1
            continue
        liberty_mw = float(row["total_w"]) * 1000.0
        total_mw = liberty_mw + float(adders[cell])
        estimate = ESTIMATE_MW[cell]
        ok = total_mw >= (1.0 - options.tolerance) * estimate
        word = "pass" if ok else "fail"
        print(f"{word} {row['instance']} ({cell}): {liberty_mw:.3f} mW from Liberty + {adders[cell]} mW = {total_mw:.3f} mW, estimate {estimate} mW")
        failures += not ok

    if seen == 0:
        print("fail: no SRAM instance in the power report")
        failures += 1
    print(f"MACRO POWER {'PASS' if failures == 0 else 'FAIL'}: {seen} instances, {failures} below their estimate by more than {options.tolerance:.0%}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
