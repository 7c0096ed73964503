#!/usr/bin/env python3
# ==============================================================================
# utilization.py
# Check a packed design against the device
# ==============================================================================
"""Reads a nextpnr report and fails when a resource is over the device or absent."""

import argparse
import json
import sys

# ---- Device limits of the LFE5U-85F ---------------------------------------------

REQUIRED = {
    "TRELLIS_COMB": "LUT4",
    "TRELLIS_FF": "flip-flop",
    "DP16KD": "EBR",
    "MULT18X18D": "multiplier",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--variant", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        usage = report["utilization"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: cannot read {args.report}: {error}")

    failed = False
    for cell, label in REQUIRED.items():
        if cell not in usage:
            print(f"utilization: {cell} missing from the report")
            failed = True
            continue
        used = usage[cell]["used"]
        available = usage[cell]["available"]
        share = 100.0 * used / available if available else float("inf")
        print(f"variant {args.variant}  {label:12s} {used:7d} of {available:7d}  {share:5.1f}%")
        if used > available:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
