#!/usr/bin/env python3
# ==============================================================================
# draw.py
# Draw planted faults into the mutant table
# ==============================================================================
"""Appends rows to mutants.csv; rows already drawn are never changed or removed.

Each row names a file, a line drawn at random from the lines of that file a fault
operator applies to, the operator (from the fixed list below) and the check that
must catch it. The random generator is seeded from the row number, so a redraw of
the same table gives the same rows.
"""

import argparse
import csv
import random
import re
import sys
from pathlib import Path

TABLE = Path(__file__).with_name("mutants.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "state", "note"]

# ---- Fault operators -------------------------------------------------------------

def invert_condition(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def swap_plus_minus(text):
    match = re.search(r"(?<=[\w\)\]] )[+-](?= [\w\(])", text)
    if not match:
        return None
    swapped = "-" if match.group(0) == "+" else "+"
    return text[:match.start()] + swapped + text[match.end():]


def constant_off_by_one(text):
    if re.match(r"\s*(input|output|inout|logic|wire|reg|localparam|parameter)\b", text):
        return None
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match or "'" in text[max(0, match.start() - 3):match.start()]:
        return None
    return text[:match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def swap_compare(text):
    table = {"==": "!=", "!=": "==", "<": ">=", ">": "<="}
    match = re.search(r"(?<=[\w\)\]] )(==|!=|<|>)(?= [\w\(])", text)
    if not match:
        return None
    return text[:match.start()] + table[match.group(0)] + text[match.end():]


def halve_frequency(text):
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]/.]+\"?\s+([\d.]+)\s*MHz", text)
    if not match:
        return None
    value = float(match.group(1)) / 2
    return text[:match.start(1)] + f"{value:g}" + text[match.end(1):]


def change_io_type(text):
    match = re.search(r"IO_TYPE=(LVDS|LVCMOS33)", text)
    if not match:
        return None
    other = "LVCMOS25" if match.group(1) == "LVDS" else "LVCMOS18"
    return text[:match.start(1)] + other + text[match.end(1):]


RTL_OPERATORS = {
    "invert-condition": invert_condition,
    "swap-plus-minus": swap_plus_minus,
    "constant-off-by-one": constant_off_by_one,
    "swap-compare": swap_compare,
}
CONSTRAINT_OPERATORS = {
    "halve-frequency": halve_frequency,
    "change-io-type": change_io_type,
}

# ---- Checks by file ---------------------------------------------------------------

CHECKS = [
    ("rtl/core/fft_", "bash tests/unit/fft/run.sh"),
    ("rtl/core/atdma_", "bash tests/unit/atdma/run.sh"),
    ("rtl/core/ashcroft_core", "python3 tests/run_case.py coincident_short"),
    ("rtl/core/", "bash tests/unit/chan/run.sh"),
    ("rtl/shell/framer", "bash tests/unit/framer/run.sh"),
    ("rtl/shell/outbuf", "bash tests/unit/framer/run.sh"),
    ("rtl/shell/cdc_", "bash tests/unit/framer/run.sh"),
    ("rtl/shell/adc_", "bash tests/unit/shellio/run.sh"),
    ("rtl/shell/clock_", "bash tests/unit/shellio/run.sh"),
    ("rtl/shell/reset_", "bash tests/unit/shellio/run.sh"),
    ("rtl/shell/link_", "bash tests/unit/shellio/run.sh"),
    ("rtl/shell/", "bash tests/unit/shellctl/run.sh"),
    ("constraints/", "python3 flow/check_constraints.py constraints/ashcroft.lpf"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def candidates(path, operators):
    lines = Path(path).read_text().splitlines()
    found = []
    for number, text in enumerate(lines, start=1):
        code = text.split("//")[0].split("#")[0] if path.endswith(".lpf") else text.split("//")[0]
        if not code.strip():
            continue
        for name, operator in operators.items():
            mutated = operator(text)
            if mutated is not None and mutated != text:
                found.append((number, name, text, mutated))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--add", type=int, default=0, help="RTL rows to add")
    parser.add_argument("--add-constraint", type=int, default=0, help="constraint rows to add")
    args = parser.parse_args()

    rows = list(csv.DictReader(TABLE.open())) if TABLE.exists() else []
    for row in rows:
        row.setdefault("note", "")
        row["note"] = row["note"] or ""
    taken = {(row["file"], row["line"]) for row in rows}

    rtl_files = sorted(str(p) for p in Path("rtl").rglob("*.sv")
                       if check_for(str(p)) and "generated" not in p.parts)
    plan = [("rtl", RTL_OPERATORS, rtl_files)] * args.add
    plan += [("constraint", CONSTRAINT_OPERATORS, ["constraints/ashcroft.lpf"])] * args.add_constraint

    for _, operators, files in plan:
        number = len(rows) + 1
        generator = random.Random(number)
        for _attempt in range(200):
            path = generator.choice(files)
            options = [c for c in candidates(path, operators) if (path, str(c[0])) not in taken]
            if not options:
                continue
            line = generator.choice(sorted({c[0] for c in options}))
            choices = [c for c in options if c[0] == line]
            line, operator, original, mutated = generator.choice(choices)
            rows.append({"id": f"M{number:02d}", "file": path, "line": str(line),
                         "operator": operator, "original": original.strip(),
                         "mutated": mutated.strip(), "check": check_for(path), "state": "drawn",
                         "note": ""})
            taken.add((path, str(line)))
            break
        else:
            sys.exit("draw: no line found for a new row")

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['id']}  {row['file']}:{row['line']}  {row['operator']}")


if __name__ == "__main__":
    main()
