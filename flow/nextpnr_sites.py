# ==============================================================================
# nextpnr_sites.py
# Dump the device's placement sites from nextpnr
# ==============================================================================
# Run with: nextpnr-ecp5 --85k --package CABGA381 --run flow/nextpnr_sites.py
# The output path comes from SITES_OUT because nextpnr passes no arguments to
# its Python scripts.

import json
import os

path = os.environ.get("SITES_OUT")
if not path:
    raise SystemExit("nextpnr_sites: set SITES_OUT to the file to write")

sites = []
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    sites.append([str(bel), str(ctx.getBelType(bel)), loc.x, loc.y])

with open(path, "w") as handle:
    json.dump({"generator": "flow/nextpnr_sites.py", "chip": ctx.getChipName(), "sites": sites}, handle)
print(f"nextpnr_sites: {len(sites)} sites written to {path}")
