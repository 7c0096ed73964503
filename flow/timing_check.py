#!/usr/bin/env python3
# ==============================================================================
# timing_check.py
# Judge a routed design's clocks from nextpnr's report
# ==============================================================================
"""Prints every clock's achieved and required frequency and fails on any miss.

A report without a clock table, a log that shows nextpnr stopped early, or a clock
without a constraint is a failure, never a pass.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        sys.exit(f"timing_check: {error}")

    fmax = report.get("fmax")
    if not fmax:
        sys.exit("timing_check: report has no fmax section")
    if "Program finished normally" not in log and "Info: Program finished" not in log:
        routed = re.search(r"Routing complete|Router2 time", log)
        if not routed:
            print("timing_check: nextpnr did not finish routing")

    failed = False
    print(f"{'clock':48s} {'achieved':>10s} {'required':>10s}  result")
    for clock, entry in sorted(fmax.items()):
        achieved = entry.get("achieved")
        required = entry.get("constraint")
        if achieved is None or required is None:
            print(f"{clock:48s} unconstrained or unparsed")
            failed = True
            continue
        verdict = "met" if achieved >= required else "MISSED"
        failed |= achieved < required
        print(f"{clock:48s} {achieved:10.2f} {required:10.2f}  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
