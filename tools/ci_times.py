"""Step times of a CI or sign-off run.

Reads the STEP.time files (start and end, seconds since the epoch) that each step of ci.mk leaves
beside its log, and the run's own start and end files, and prints each step's start from the run's
start, its length and its verdict, in the order the steps started, then the run's length. A step
without a time file, or a time file that does not hold two numbers, fails the run of this script.
"""

import argparse
import pathlib
import sys


def read_pair(path):
    """Two integers from a time file, or None."""
    fields = path.read_text().split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        return None
    return int(fields[0]), int(fields[1])


def minutes(seconds):
    return f"{seconds // 60:d}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, help="also write the table here")
    args = parser.parse_args()

    steps = sorted({path.stem for path in args.folder.glob("*.pass")} | {path.stem for path in args.folder.glob("*.fail")})
    if not steps:
        print(f"FAIL no steps in {args.folder}")
        return 1
    rows, problems = [], []
    for step in steps:
        time_file = args.folder / f"{step}.time"
        pair = read_pair(time_file) if time_file.exists() else None
        if pair is None:
            problems.append(f"FAIL step {step}: no readable {time_file.name}")
            continue
        verdict = "passed" if (args.folder / f"{step}.pass").exists() else "FAILED"
        rows.append((pair[0], pair[1], step, verdict))

    start_file, end_file = args.folder / "start", args.folder / "end"
    if start_file.exists():
        run_start = int(start_file.read_text().split()[0])
    else:
        run_start = min(row[0] for row in rows) if rows else 0
    lines = [f"{'step':<26} {'start':>7} {'length':>7}  verdict"]
    for begin, end, step, verdict in sorted(rows):
        lines.append(f"{step:<26} {minutes(begin - run_start):>7} {minutes(end - begin):>7}  {verdict}")
    if end_file.exists():
        run_end = int(end_file.read_text().split()[0])
        lines.append(f"run: {minutes(run_end - run_start)} from start to end, {len(rows)} steps")
    elif rows:
        lines.append(f"run: {minutes(max(row[1] for row in rows) - run_start)} to the last step's end, {len(rows)} steps")
    lines.extend(problems)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
