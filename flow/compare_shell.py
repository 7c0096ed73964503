#!/usr/bin/env python3
# ==============================================================================
# compare_shell.py
# Compare shell cell locations of two placed variants
# ==============================================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from shell_lock import LockError, shell_locations  # noqa: E402

SHOWN = 20


def unit_of(key):
    if key.startswith("u_shell."):
        parts = key.split(".")
        return parts[1] if parts[1].startswith("u_") and len(parts) > 2 else "shell level"
    return "pins and clocks"


def main():
    parser = argparse.ArgumentParser(description="Fail when a shell cell differs between two variants.")
    parser.add_argument("first", help="placed or routed netlist of one variant (nextpnr --write)")
    parser.add_argument("second", help="the same for the other variant")
    args = parser.parse_args()

    try:
        first, first_anchors, first_orphans, first_unplaced, _ = shell_locations(args.first)
        second, second_anchors, second_orphans, second_unplaced, _ = shell_locations(args.second)
    except LockError as error:
        sys.exit(f"compare_shell: {error}")

    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    moved = sorted(key for key in set(first) & set(second) if first[key] != second[key])
    unplaced = sorted(set(first_unplaced) | set(second_unplaced))

    # ---- Summary ------------------------------------------------------------------------

    common = len(set(first) & set(second))
    print(f"compare_shell: {args.first} against {args.second}")
    print(f"  shell cells             {len(first):>7} {len(second):>7}")
    print(f"  packer-made, anchored   {len(first_anchors):>7} {len(second_anchors):>7}")
    print(f"  packer-made, no anchor  {len(first_orphans):>7} {len(second_orphans):>7}")
    print(f"  in both                 {common:>7}")
    print(f"  same location           {common - len(moved):>7}")
    print(f"  moved                   {len(moved):>7}")
    print(f"  in one variant only     {len(only_first) + len(only_second):>7}")
    print(f"  unplaced                {len(unplaced):>7}")

    failures = len(moved) + len(only_first) + len(only_second) + len(unplaced)
    if moved:
        by_unit = Counter(unit_of(key) for key in moved)
        print("  moved by unit: " + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))
        for key in moved[:SHOWN]:
            print(f"    moved    {key}: {first[key]} -> {second[key]}")
    for key in only_first[:SHOWN]:
        print(f"    only in first   {key}")
    for key in only_second[:SHOWN]:
        print(f"    only in second  {key}")
    for key in unplaced[:SHOWN]:
        print(f"    unplaced {key}")
    if common == 0:
        print("compare_shell: FAIL, no shell cells to compare")
        sys.exit(1)
    if failures:
        print(f"compare_shell: FAIL, {failures} shell cells differ")
        sys.exit(1)
    print(f"compare_shell: PASS, all {common} shell cells at the same location")


if __name__ == "__main__":
    main()
