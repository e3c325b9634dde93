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

changed = added + diodes + moved
verdict = "PASS" if changed <= limit else "FAIL"
print(f"{verdict}: {added} cells and {diodes} diodes added, {moved} moved, "
      f"{changed} against the limit of {limit} ({path})")
sys.exit(0 if verdict == "PASS" else 1)
