#!/usr/bin/env python3
#===============================================================================
# check_faults.py
# Planted log faults that every check must catch
#===============================================================================

import argparse
import re
import sys
from pathlib import Path

import check_shellctl


def replace_first(pattern, replacement):
    def apply(lines):
        for index, line in enumerate(lines):
            if re.search(pattern, line):
                lines[index] = re.sub(pattern, replacement, line, count=1)
                return lines
        raise LookupError(pattern)
    return apply


def drop_first(pattern, skip=0):
    def apply(lines):
        hits = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if len(hits) <= skip:
            raise LookupError(pattern)
        del lines[hits[skip]]
        return lines
    return apply


def bump_field(pattern, field, delta, skip=0):
    def apply(lines):
        hits = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if len(hits) <= skip:
            raise LookupError(pattern)
        parts = lines[hits[skip]].split()
        width = len(parts[field])
        parts[field] = format((int(parts[field], 16) + delta) % (16 ** width), f"0{width}x")
        lines[hits[skip]] = " ".join(parts)
        return lines
    return apply


def descriptor_bit(bit, skip=5):
    def apply(lines):
        hits = [i for i, line in enumerate(lines) if line.startswith("D ")]
        parts = lines[hits[skip]].split()
        word = int(parts[4], 16) ^ (1 << bit)
        parts[4] = format(word, "045x")
        lines[hits[skip]] = " ".join(parts)
        return lines
    return apply


def append(text):
    def apply(lines):
        return lines + [text]
    return apply


def control_reset_access(lines):
    # move the first access after the control reset into the reset window
    start = next(i for i, line in enumerate(lines) if re.match(r"^E \d+ ctrl_reset 1$", line))
    cycle = int(lines[start].split()[1]) + 5
    lines.insert(start + 1, f"B {cycle} 000 000000000000")
    return lines

def sync_value_wrong(lines):
    # the count loaded on the first sync edge
    sync = next(int(line.split()[1]) for line in lines if line.startswith("Y "))
    index = next(i for i, line in enumerate(lines) if line.startswith(f"M {sync + 3} "))
    lines[index:index + 1] = bump_field(r"^M ", 2, 20)([lines[index]])
    return lines


def republish_lost(lines):
    # remove the descriptor republished after the first sample reset in traffic
    opens = [i for i, line in enumerate(lines) if re.match(r"^E \d+ open 0 ", line)]
    after = next(i for i in range(opens[2], len(lines)) if re.match(r"^D \d+ 0 ", lines[i]))
    del lines[after]
    return lines


def first_access_late(lines):
    for index, line in enumerate(lines):
        if re.match(r"^E \d+ ctrl_reset 0$", line) and index > 5:
            parts = line.split()
            lines[index] = f"E {int(parts[1]) - 40} ctrl_reset 0"
            return lines
    raise LookupError("ctrl_reset 0")


# Each fault names the check it is aimed at.
FAULTS = [
    ("reset value of PREFIX",         replace_first(r"^(R \d+ 104) 00000018$", r"\1 00000000")),
    ("register write and read back",  replace_first(r"^(R \d+ 201) 01000193$", r"\1 01000192")),
    ("limit on ROLLOFF",              replace_first(r"^(R \d+ 105) 00000038$", r"\1 0000003f")),
    ("refused flag cleared on read",  replace_first(r"^(R \d+ 109) 00000000$", r"\1 00000002")),
    ("soft-reset pulse width",        replace_first(r"^(P \d+ 7) 1$", r"\1 2")),
    ("soft-reset pulse missing",      drop_first(r"^P ")),
    ("master count exactness",        bump_field(r"^M ", 2, 1, skip=700)),
    ("master count on bus access",    bump_field(r"^B ", 3, 4, skip=40)),
    ("snapshot count",                bump_field(r"^M ", 4, 1, skip=300)),
    ("superframe toggle",             bump_field(r"^M ", 6, 1, skip=660)),
    ("sync load value",               sync_value_wrong),
    ("second sync load",              drop_first(r"^Y ", skip=1)),
    ("descriptor prefix",             descriptor_bit(95)),
    ("descriptor start",              descriptor_bit(106)),
    ("derotation cosine",             descriptor_bit(71)),
    ("derotation sine",               descriptor_bit(53, skip=40)),
    ("descriptor timestamp",          descriptor_bit(0, skip=70)),
    ("descriptor roll-off",           descriptor_bit(92, skip=100)),
    ("descriptor missing",            drop_first(r"^D \d+ 0 ", skip=8)),
    ("republish after sample reset",  republish_lost),
    ("access during control reset",   control_reset_access),
    ("first access after reset",      first_access_late),
    ("configuration latency",         drop_first(r"^G ", skip=3)),
    ("unparsed line",                 append("Q 1 2 3")),
    ("testbench end missing",         drop_first(r"^E \d+ end$")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--tables", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    cos_table = check_shellctl.load_table(args.tables / "nco_cos.hex")
    sin_table = check_shellctl.load_table(args.tables / "nco_sin.hex")
    original = args.log.read_text().splitlines()
    args.work.mkdir(parents=True, exist_ok=True)
    missed = 0
    for index, (name, fault) in enumerate(FAULTS):
        try:
            lines = fault(list(original))
        except (LookupError, StopIteration) as error:
            print(f"  {name:32s} NOT PLANTED ({error})")
            missed += 1
            continue
        path = args.work / f"fault_{index:02d}.log"
        path.write_text("\n".join(lines) + "\n")
        try:
            checker = check_shellctl.Checker(check_shellctl.parse(path), cos_table, sin_table)
            checker.run()
            caught = bool(checker.errors)
            reason = checker.errors[0] if caught else ""
        except check_shellctl.CheckError as error:
            caught = True
            reason = str(error)
        print(f"  {name:32s} {'caught' if caught else 'MISSED'}  {reason[:90]}")
        missed += 0 if caught else 1

    try:
        check_shellctl.parse(args.work / "absent.log")
        print(f"  {'missing log':32s} MISSED")
        missed += 1
    except check_shellctl.CheckError:
        print(f"  {'missing log':32s} caught")

    if missed:
        print(f"check_faults: {missed} planted faults not caught")
        return 1
    print("check_faults: every planted fault caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
