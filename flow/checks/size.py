# Cells as placed and core utilization at the floorplan, against the specification
import os
import sys

import odb

failed = []


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Core utilization at the floorplan, cells and macros over the core
block = load(os.environ["FLOORPLAN_ODB"])
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
instance_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu**2
utilization = 100.0 * instance_area / core_area
target = float(os.environ["UTILIZATION_PCT"])
slack = float(os.environ["UTILIZATION_TOLERANCE_PCT"])
print(f"utilization at the floorplan {utilization:.2f}% of {core_area:.0f} um2 (target {target}% within {slack} points)")
if abs(utilization - target) > slack:
    failed.append("utilization")

# Standard cells as placed, without fill and antenna diodes
block = load(os.environ["PLACED_ODB"])
skipped = set(os.environ["UNCOUNTED_CELLS"].split())
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
    elif master.getName() not in skipped and not master.isFiller():
        cells += 1
planned = int(os.environ["CELLS_PLANNED"])
spread = float(os.environ["CELLS_TOLERANCE_PCT"])
print(f"cells as placed {cells} and {macros} macros (planned {planned} within {spread}%)")
if abs(cells - planned) > planned * spread / 100 or macros != int(os.environ["MACROS_PLANNED"]):
    failed.append("cells")

if failed:
    print("FAIL " + " ".join(failed))
    sys.exit(1)
print("PASS")
