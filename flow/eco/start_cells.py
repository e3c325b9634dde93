#!/usr/bin/env python3
"""Names of the cells of the revision that a change starts from, one to a line.

Read from the netlist of the start database that the locate stage dumps, for
the sizing in flow/eco/fix_select.tcl, which holds these cells.
"""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
try:
    cells = json.load(open(source))["cells"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"no cells in {source}: {error}")
if not cells:
    sys.exit(f"{source} names no cell")
with open(target, "w") as handle:
    handle.writelines(f"{name}\n" for name in sorted(cells))
print(f"{len(cells)} cells of the start in {target}")
