# ============================================================================
# floorplan.py
# nextpnr pre-place hook, block RAM sites from flow/floorplan.tsv
# ============================================================================

import os
import re
import sys

table = os.environ.get("FLOORPLAN", "flow/floorplan.tsv")
groups = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"floorplan: {table}:{number}: expected 6 fields, got {len(fields)}")
        name, x0, y0, x1, y1, pattern = fields
        groups.append((name, int(x0), int(y0), int(x1), int(y1), re.compile(pattern)))
if not groups:
    raise SystemExit(f"floorplan: {table} holds no group")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Free block RAM sites
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.append((location.y, location.x, str(bel)))
sites.sort()
blocks = []
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        blocks.append(cell_name)
taken = set()
placed = set()

# Placement by group
failed = False
for name, x0, y0, x1, y1, pattern in groups:
    cells = sorted((cell_name for cell_name in blocks
                    if pattern.match(cell_name) and cell_name not in placed), key=natural)
    free = [site for y, x, site in sites
            if x0 <= x <= x1 and y0 <= y <= y1 and site not in taken]
    print(f"floorplan: {name:16s} {len(cells):4d} block RAMs on {len(free):4d} free sites")
    if not cells:
        print(f"floorplan: FAIL group {name} matches no block RAM")
        failed = True
        continue
    if len(cells) > len(free):
        print(f"floorplan: FAIL group {name} has more block RAMs than sites")
        failed = True
        continue
    for cell_name, site in zip(cells, free):
        ctx.cells[cell_name].setAttr("BEL", site)
        taken.add(site)
        placed.add(cell_name)

print(f"floorplan: {len(blocks) - len(placed)} block RAMs left to the placer")
sys.stdout.flush()
if failed:
    raise SystemExit("floorplan: table rejected")
print("floorplan: PASS, every group is placed on sites of its rectangle")
sys.stdout.flush()

# A check alone stops here, before placement
if os.environ.get("FLOORPLAN_CHECK_ONLY"):
    os._exit(0)
