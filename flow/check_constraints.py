#!/usr/bin/env python3
# ==============================================================================
# check_constraints.py
# Check the constraint file against ports, banks and clocks
# ==============================================================================
"""Fails unless every top-level port bit has its ball, bank and I/O standard.

Ports are read from the top-level source, balls and banks from the Trellis
database. The clock rules are the specification's: 25 MHz on ref_clk and
204.8 MHz on adc_dco.
"""

import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
TOP = Path(__file__).resolve().parents[1] / "rtl" / "ashcroft_top.sv"

# ---- Interface rules ------------------------------------------------------------

BANKS = [
    ("adc_", {6, 7}, "LVDS"),
    ("link_", {2, 3}, "LVDS"),
    ("sdram_", {0, 1}, "LVCMOS33"),
    ("ref_clk", {1}, "LVCMOS33"),
    ("ts_sync", {0, 1}, "LVCMOS33"),
    ("spi_", {8}, "LVCMOS33"),
]
CLOCKS = {"ref_clk": 25.0, "adc_dco": 204.8}


def top_ports():
    text = TOP.read_text()
    header = text[text.index("module ashcroft_top"):text.index(");", text.index(") ("))]
    bits = []
    for match in re.finditer(r"(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):0\])?\s*([\w, ]+)", header):
        width = int(match.group(3)) + 1 if match.group(2) else 0
        for name in match.group(4).replace(" ", "").split(","):
            if not name:
                continue
            bits += [f"{name}[{i}]" for i in range(width)] if width else [name]
    return bits


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_constraints.py FILE.lpf")
    lpf = Path(sys.argv[1]).read_text()
    database = json.loads(IODB.read_text())
    balls = database["packages"]["CABGA381"]
    banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}

    errors = []
    locate, iotype, frequency = {}, {}, {}
    for number, raw in enumerate(lpf.splitlines(), start=1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line):
            locate.setdefault(match.group(1), []).append(match.group(2))
        elif match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line):
            found = re.search(r"IO_TYPE=(\w+)", match.group(2))
            iotype.setdefault(match.group(1), []).append(found.group(1) if found else None)
        elif match := re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', line):
            frequency[match.group(1)] = float(match.group(2))
        else:
            errors.append(f"line {number}: not understood: {raw.strip()}")

    ports = top_ports()
    if not ports:
        errors.append("no top-level port found")
    used = {}
    for port in ports:
        base = port.split("[")[0]
        rule = next((r for r in BANKS if base.startswith(r[0])), None)
        if rule is None:
            errors.append(f"{port}: no interface rule")
            continue
        sites, types = locate.get(port, []), iotype.get(port, [])
        if len(sites) != 1 or len(types) != 1:
            errors.append(f"{port}: {len(sites)} LOCATE and {len(types)} IOBUF lines")
            continue
        site, standard = sites[0], types[0]
        if site in used:
            errors.append(f"{port}: ball {site} already holds {used[site]}")
        used[site] = port
        if site not in balls:
            errors.append(f"{port}: ball {site} is not in the CABGA381 package")
            continue
        ball = balls[site]
        bank = banks.get((ball["row"], ball["col"], ball["pio"]))
        if bank not in rule[1]:
            errors.append(f"{port}: ball {site} is in bank {bank}, allowed {sorted(rule[1])}")
        if standard != rule[2]:
            errors.append(f"{port}: IO_TYPE {standard}, required {rule[2]}")
        if rule[2] == "LVDS" and ball["pio"] not in ("A", "C"):
            errors.append(f"{port}: LVDS on the complement pin {ball['pio']} of {site}")
    for name in set(locate) | set(iotype):
        if name not in ports:
            errors.append(f"{name}: constrained but not a top-level port")
    for clock, value in CLOCKS.items():
        if frequency.get(clock) != value:
            errors.append(f"{clock}: FREQUENCY {frequency.get(clock)} MHz, required {value} MHz")

    for error in errors:
        print(f"check_constraints: {error}")
    print(f"check_constraints: {len(ports)} port bits, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
