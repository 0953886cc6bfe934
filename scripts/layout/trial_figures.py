# Placement figures of a trial database
#
# Usage: openroad -python -exit scripts/layout/trial_figures.py DATABASE
# Prints the placed extent of each lane's window close and the nets that cross each context memory.

import re
import sys

import odb


def percentile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# Window close cells of each lane
close_cells = {}
for inst in block.getInsts():
    match = re.match(r"u_core/g_lane\\\[(\d+)\\\]\.u_lane/u_close/", inst.getName())
    if match:
        x, y = inst.getLocation()
        close_cells.setdefault(int(match.group(1)), []).append((x / scale, y / scale))
if not close_cells:
    sys.exit("[figures] FAIL no window-close cells found")
for lane, points in sorted(close_cells.items()):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"[figures] lane {lane} window close: {len(points)} cells, x {percentile(xs, 0.1):.0f} to "
          f"{percentile(xs, 0.9):.0f} um, y {percentile(ys, 0.1):.0f} to {percentile(ys, 0.9):.0f} um "
          f"(10th to 90th percentile)")

# Nets with pins on both sides of each context memory, within its span
memories = [inst for inst in block.getInsts()
            if inst.getMaster().getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist"]
if not memories:
    sys.exit("[figures] FAIL no context memory found")
for memory in sorted(memories, key=lambda inst: inst.getName()):
    box = memory.getBBox()
    crossing = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        above = below = False
        for iterm in net.getITerms():
            if iterm.getInst() == memory:
                continue
            x, y = iterm.getInst().getLocation()
            if box.xMin() <= x <= box.xMax():
                above = above or y >= box.yMax()
                below = below or y <= box.yMin()
        crossing += above and below
    print(f"[figures] {memory.getName()} at {box.xMin() / scale:.1f} {box.yMin() / scale:.1f}: "
          f"{crossing} nets with pins above and below it within its span")
