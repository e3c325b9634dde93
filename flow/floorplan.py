# Macro placement from the data flow
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.readDb(f"{build}/2_1_outline.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["PAIR_CHANNEL"])


def units(microns):
    return int(round(microns * dbu))


# Macros by role
def find(master_name, pattern, count):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName().replace("\\", ""))
        if not match:
            raise SystemExit(f"macro {inst.getName()} does not match {pattern}")
        key = tuple(int(value) for value in match.groups())
        found[key if len(key) > 1 else key[0]] = inst
    if len(found) != count:
        raise SystemExit(f"found {len(found)} of {count} {master_name}")
    return found


data = find(os.environ["DATA_MASTER"], os.environ["DATA_NAME"], 8)
check = find(os.environ["CHECK_MASTER"], os.environ["CHECK_NAME"], 2)
tag = find(os.environ["TAG_MASTER"], os.environ["TAG_NAME"], 2)
state = find(os.environ["STATE_MASTER"], os.environ["STATE_NAME"], 2)

# Columns from the south edge. A macro's pins lie on its bottom edge, so the
# lower macro of a pair is mirrored (MX) and both face the channel between
# them. The other gaps are two halos wide.
MX = "MX"
R0 = "R0"
gap = 2 * halo
west = [
    (data[0, 0], MX, 0),
    (data[0, 1], R0, channel),
    (data[0, 2], MX, gap),
    (data[0, 3], R0, channel),
    (check[0], R0, channel),
    (state[1], MX, gap),
    (state[0], R0, channel),
]
east = [
    (data[1, 0], MX, 0),
    (data[1, 1], R0, channel),
    (data[1, 2], MX, gap),
    (data[1, 3], R0, channel),
    (check[1], R0, channel),
    (tag[0], MX, gap),
    (tag[1], R0, channel),
]

# Snap to the site grid
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()


def snap(value, origin, step, up):
    steps = (value - origin) / step
    steps = int(-(-steps // 1)) if up else int(steps // 1)
    return origin + steps * step


column_width = data[0, 0].getMaster().getWidth()


# Narrower macros stand on the spine side of their column
def place_column(stack, column_left, spine_side_right):
    y = core.yMin()
    for inst, orient, below in stack:
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        y = snap(y + units(below), core.yMin(), row_height, True)
        if spine_side_right:
            x = column_left + column_width - width
        else:
            x = column_left
        x = snap(x, core.xMin(), site_width, spine_side_right is False)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        y += height
    if y > core.yMax():
        raise SystemExit(f"column at x {column_left / dbu:.1f} ends at {y / dbu:.1f} um, above the core")


place_column(west, core.xMin(), True)
place_column(east, snap(core.xMax() - column_width, core.xMin(), site_width, False), False)

# Keep-outs: a hard placement blockage over each halo
for inst in list(data.values()) + list(check.values()) + list(tag.values()) + list(state.values()):
    box = inst.getBBox()
    blockage = odb.dbBlockage_create(
        block,
        max(core.xMin(), box.xMin() - units(halo)),
        max(core.yMin(), box.yMin() - units(halo)),
        min(core.xMax(), box.xMax() + units(halo)),
        min(core.yMax(), box.yMax() + units(halo)),
    )
    print(f"{inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f}")

# Pockets beside the narrower check macros
# A check macro stands on the spine side of its column, which leaves a pocket
# on the edge side. Cells placed there reach the spine only through the gaps
# between macros, and the pocket beside the west pins filled with port
# registers whose wires overflowed the gaps, so no cell goes there.
for inst in check.values():
    box = inst.getBBox()
    left = box.xMin() + box.xMax() < core.xMin() + core.xMax()
    odb.dbBlockage_create(
        block,
        core.xMin() if left else box.xMax(),
        max(core.yMin(), box.yMin() - units(halo)),
        box.xMin() if left else core.xMax(),
        min(core.yMax(), box.yMax() + units(halo)),
    )

# Rows under macros and halos go
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{build}/2_2_macros.odb")
