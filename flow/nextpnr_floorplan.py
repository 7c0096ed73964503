# ==============================================================================
# nextpnr_floorplan.py
# Constrain shell cells to their strips, core cells out
# ==============================================================================
# Pre-place hook. The region table comes from FLOORPLAN_REGIONS (written by
# flow/floorplan.py) because nextpnr passes no arguments to its scripts.

import json
import os
from collections import Counter, defaultdict

FABRIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
DSP_TYPES = ("MULT18X18D", "ALU54B")
CHAIN_PORTS = ("FCI", "FCO")
CORE = "core"


def fail(message):
    raise SystemExit(f"nextpnr_floorplan: {message}")


# ---- Region table ------------------------------------------------------------------

table_path = os.environ.get("FLOORPLAN_REGIONS", "build/floorplan/regions.json")
if not os.path.exists(table_path):
    fail(f"region table {table_path} not found; run flow/floorplan.py first")
table = json.load(open(table_path))
shell_prefix = table["shell_prefix"]
strips = {strip["name"]: strip for strip in table["strips"]}
unit_strip = {unit: strip["name"] for strip in table["strips"] for unit in strip["units"]}

tile_strip = {}
for strip in table["strips"]:
    for x0, y0, x1, y1 in strip["rectangles"]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                tile_strip[(x, y)] = strip["name"]
ebr_strip = {name: strip["name"] for strip in table["strips"] for name, _, _ in strip["ebr_sites"]}

# ---- Regions -------------------------------------------------------------------------

region_bels = defaultdict(set)
capacity = defaultdict(Counter)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in FABRIC_TYPES:
        continue
    name = str(bel)
    loc = ctx.getBelLocation(bel)
    if kind in LOGIC_TYPES:
        owner = tile_strip.get((loc.x, loc.y), CORE)
    elif kind == "DP16KD":
        owner = ebr_strip.pop(name, CORE)
    else:
        if (loc.x, loc.y) in tile_strip:
            fail(f"strip {tile_strip[(loc.x, loc.y)]} holds multiplier site {name}")
        owner = CORE
    region_bels[owner].add(name)
    capacity[owner][kind] += 1

if ebr_strip:
    fail(f"EBR sites in the table are not DP16KD sites of this device: {sorted(ebr_strip)[:4]}")

# An empty rectangle creates the region; its sites are added one by one because
# a strip is a union of rectangles plus single EBR sites.
for owner, bels in region_bels.items():
    ctx.createRectangularRegion(owner, 0, 0, -1, -1)
    for bel in bels:
        ctx.addBelToRegion(owner, bel)

# ---- Cell owners ------------------------------------------------------------------------


def glue_unit(stem):
    for prefix, unit in table["glue_units"].items():
        if stem.startswith(prefix):
            return unit
    return None


def named_owner(name):
    if not name.startswith(shell_prefix):
        return CORE
    rest = name[len(shell_prefix):]
    head = rest.split(".", 1)[0]
    if head.startswith("u_") and "." in rest:
        if head not in unit_strip:
            fail(f"shell unit {head} has no strip in {table_path}")
        return unit_strip[head]
    unit = glue_unit(head)
    return unit_strip[unit] if unit else table["default_strip"]


def chain_neighbours(cell):
    for port_name, port in cell.ports:
        if port_name not in CHAIN_PORTS or port.net is None:
            continue
        net = port.net
        if net.driver.cell is not None:
            yield net.driver.cell
        for user in net.users:
            yield user.cell


def packer_owner(cell):
    """Owner of a packer-made carry cell: the first named cell along its chain."""
    seen = {cell.name}
    frontier = [cell]
    for _ in range(8):
        following = []
        for current in frontier:
            for neighbour in chain_neighbours(current):
                if neighbour.name in seen:
                    continue
                if not neighbour.name.startswith("$"):
                    return named_owner(neighbour.name)
                seen.add(neighbour.name)
                following.append(neighbour)
        frontier = following
    return None


# ---- Constraints ----------------------------------------------------------------------------

demand = defaultdict(Counter)
unowned = []
misplaced = []
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind not in FABRIC_TYPES:
        continue
    owner = packer_owner(cell) if name.startswith("$") else named_owner(name)
    if owner is None:
        unowned.append(name)
        continue
    if owner != CORE and kind in DSP_TYPES:
        fail(f"shell cell {name} is a multiplier, and the strips hold none")
    ctx.constrainCellToRegion(name, owner)
    demand[owner][kind] += 1
    if cell.bel is not None and str(cell.bel) not in region_bels[owner]:
        misplaced.append(f"{name} at {cell.bel}")

if misplaced:
    fail(f"{len(misplaced)} bound cells lie outside their region, e.g. {misplaced[:3]}")

# ---- Fill report ----------------------------------------------------------------------------

print("nextpnr_floorplan: region fill (cells/sites)")
overfull = []
for owner in list(strips) + [CORE]:
    fields = []
    for kind in FABRIC_TYPES:
        if capacity[owner][kind] == 0 and demand[owner][kind] == 0:
            continue
        fields.append(f"{kind} {demand[owner][kind]}/{capacity[owner][kind]}")
        if demand[owner][kind] > capacity[owner][kind]:
            overfull.append(f"{owner} {kind}")
    print(f"  {owner:<6} " + "  ".join(fields))
if unowned:
    print(f"nextpnr_floorplan: {len(unowned)} packer cells left unconstrained, e.g. {unowned[:3]}")
if overfull:
    fail("regions over capacity: " + ", ".join(overfull))
