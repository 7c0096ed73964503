# ==============================================================================
# nextpnr_clocks.py
# Give a placed or routed netlist back its clock constraints
# ==============================================================================
# nextpnr derives the PLL output constraints while it packs, on the nets of the
# packed design. A netlist read back with --no-pack keeps none of them, so its
# timing would be judged against nextpnr's 12 MHz default. This hook reads the
# constraint of every clock from the log of the run that packed the design
# (CLOCKS_FROM; nextpnr passes no arguments to its scripts) and sets it again.

import os
import re

log_path = os.environ.get("CLOCKS_FROM")
if not log_path or not os.path.exists(log_path):
    raise SystemExit(f"nextpnr_clocks: set CLOCKS_FROM to the log of the placement run (got {log_path!r})")

pattern = re.compile(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
targets = {}
for line in open(log_path, errors="replace"):
    match = pattern.search(line)
    if match:
        targets[match.group(1)] = float(match.group(2))
if not targets:
    raise SystemExit(f"nextpnr_clocks: no clock constraint found in {log_path}")

missing = sorted(name for name in targets if name not in ctx.nets)
if missing:
    raise SystemExit(f"nextpnr_clocks: clocks of {log_path} missing from this design: {missing}")
for name, mhz in sorted(targets.items()):
    ctx.addClock(name, mhz)
print("nextpnr_clocks: " + ", ".join(f"{name} {mhz:.2f} MHz" for name, mhz in sorted(targets.items())))
