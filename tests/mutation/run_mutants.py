#!/usr/bin/env python3
# ==============================================================================
# run_mutants.py
# Plant each drawn fault and require a check to catch it
# ==============================================================================
"""Runs every row of mutants.csv whose state is drawn or caught.

Each mutant is planted in a copy of the tracked tree under build/mutation/, then its
check runs there. The mutant must make the check fail. A row whose line no longer
reads as drawn is reported, and the run fails, so the table is kept current by
hand: such a row is marked gone, and a new row is drawn in its place.
"""

import csv
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("mutants.csv")
WORK = ROOT / "build" / "mutation"
TIME_LIMIT = 900


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, text=True, check=True)
    return [line for line in listing.stdout.splitlines() if line and not line.startswith("build")]


def plant(row, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for name in tracked_files():
        source = ROOT / name
        if source.is_file():
            target = folder / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (folder / "build").mkdir(exist_ok=True)
    path = folder / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return False
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    path.write_text("".join(lines))
    return True


def main():
    if not TABLE.exists():
        sys.exit("run_mutants: mutants.csv is missing")
    rows = [row for row in csv.DictReader(TABLE.open()) if row["state"] in ("drawn", "caught")]
    if len(rows) < 3:
        sys.exit(f"run_mutants: only {len(rows)} live rows, at least three are needed")

    caught = missed = 0
    for row in rows:
        folder = WORK / row["id"]
        if not plant(row, folder):
            print(f"{row['id']}: line {row['file']}:{row['line']} no longer reads as drawn")
            missed += 1
            continue
        try:
            result = subprocess.run(row["check"], shell=True, cwd=folder, capture_output=True,
                                    text=True, timeout=TIME_LIMIT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
        if status is None:
            print(f"{row['id']}: check timed out, counted as not caught")
            missed += 1
        elif status == 0:
            print(f"{row['id']}: NOT caught by '{row['check']}' ({row['operator']} at {row['file']}:{row['line']})")
            missed += 1
        else:
            print(f"{row['id']}: caught by '{row['check']}'")
            caught += 1

    print(f"mutation: {caught} passed, {missed} failed")
    sys.exit(0 if missed == 0 else 1)


if __name__ == "__main__":
    main()
