#!/usr/bin/env python3
# ==============================================================================
# timing_check.py
# Judge a routed design's clocks from nextpnr's report
# ==============================================================================
"""Prints every clock's achieved and required frequency and the hold result.

The routed timing is the last one that nextpnr logs, after "Routing complete".
nextpnr prints a hold count only when it is not zero, so a routed log without
that line has no hold violation. A log that shows no finished routing, a report
without a clock table, or a clock without a constraint fails. Each --require
names a clock (a part of its net name) and the specification's frequency: the
clock must be in the report with a constraint of at least that frequency, so
that a design timed against nextpnr's 12 MHz default can never pass.
"""

import argparse
import json
import re
import sys


def routed_section(log):
    marker = log.rfind("Routing complete.")
    if marker < 0:
        return None
    if "Program finished normally." not in log[marker:]:
        return None
    return log[marker:]


def hold_violations(section):
    counts = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", section)]
    worst = []
    for match in re.finditer(r"Hold/min time violation for (?:clock|path) (.+?):\n", section):
        worst.append(match.group(1))
    return (counts[-1] if counts else 0), worst


def crossings(section):
    found = re.findall(r"Critical path report for cross-domain path '(.+?)' -> '(.+?)':", section)
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--require", action="append", default=[], metavar="CLOCK=MHZ",
                        help="a clock that must be constrained to at least MHZ")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as error:
        print(f"timing_check: {error}")
        sys.exit(1)

    section = routed_section(log)
    if section is None:
        print("timing_check: nextpnr did not finish routing, so no clock is judged")
        sys.exit(1)

    fmax = report.get("fmax")
    if not fmax:
        print("timing_check: report has no fmax section")
        sys.exit(1)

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

    for item in args.require:
        name, sep, value = item.partition("=")
        try:
            floor = float(value) if sep and name else None
        except ValueError:
            floor = None
        if floor is None:
            print(f"timing_check: --require {item} is not CLOCK=MHZ")
            failed = True
            continue
        matches = [clock for clock in fmax if name in clock]
        if len(matches) != 1:
            print(f"timing_check: required clock {name} matches {len(matches)} clocks of the report")
            failed = True
            continue
        required = fmax[matches[0]].get("constraint") or 0.0
        if required < floor - 0.05:
            print(f"timing_check: {matches[0]} is constrained to {required:.2f} MHz, "
                  f"the specification asks {floor:.2f} MHz")
            failed = True

    count, paths = hold_violations(section)
    print(f"hold violations after routing: {count}")
    for path in paths:
        print(f"  hold violation on {path}")
    failed |= count > 0

    print("cross-domain paths timed by nextpnr (not constrained by it):")
    for start, end in crossings(section):
        print(f"  {start} -> {end}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
