#!/usr/bin/env python3
"""Cells that a change adds and moves, against the specification's limit."""
import json
import os
import sys

path, limit = sys.argv[1], int(sys.argv[2])
try:
    summary = json.load(open(path))
    added, moved = int(summary["cells_added"]), int(summary["cells_moved"])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL: no cell counts in {path}: {error}")

# Antenna diodes come in a later step, which counts them beside the summary
diodes = 0
antenna = os.path.join(os.path.dirname(path), "eco_antenna.txt")
if os.path.exists(antenna):
    counts = dict(line.split() for line in open(antenna) if line.strip())
    if "diodes_added" not in counts:
        sys.exit(f"FAIL: no diode count in {antenna}")
    diodes = int(counts["diodes_added"])

# The repair of the routed change counts its cells and diodes apart too
fixed = 0
fix = os.path.join(os.path.dirname(path), "eco_fix.txt")
if os.path.exists(fix):
    counts = dict(line.split() for line in open(fix) if line.strip())
    if not {"cells_added", "cells_moved", "diodes_added"} <= counts.keys():
        sys.exit(f"FAIL: no cell, move or diode count in {fix}")
    fixed = int(counts["cells_added"])
    diodes += int(counts["diodes_added"])
    moved += int(counts["cells_moved"])

changed = added + fixed + diodes + moved
verdict = "PASS" if changed <= limit else "FAIL"
print(f"{verdict}: {added + fixed} cells ({fixed} of them by the routed repair) and {diodes} diodes added, "
      f"{moved} moved, {changed} against the limit of {limit} ({path})")
sys.exit(0 if verdict == "PASS" else 1)
