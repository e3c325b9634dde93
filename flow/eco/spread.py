#!/usr/bin/env python3
"""Timing-driven spread of a change's movable cells, in a session of its own.

apply.py writes its database and runs this in a child session. The global
placer's timing-driven steps repair the design virtually and take the repair
back, and on a routed database that loses the wires of the routed nets, so
the spread runs on a copy and only the places of the cells that it moved go
back, as JSON, to the session that makes the change.
"""
import json
import os

import odb
from openroad import Design, Tech

source = os.environ["SPREAD_ODB"]
result = os.environ["SPREAD_PLACES"]
density = os.environ["ECO_GLOBAL_DENSITY"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/common.tcl")
tcl("define_corners slow fast")
tcl("read_liberty -corner slow $::env(SLOW_LIB)")
tcl("foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }")
tcl("read_liberty -corner fast $::env(FAST_LIB)")
tcl("foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }")
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
tcl("routing_layers")
tcl("set ::clock_tree_built 1")
tcl("read_constraints $::env(FUNC_SDC)")

movable = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"]
if not movable:
    raise SystemExit(f"{source}: no movable cell to spread")
# With -skip_io the placer runs no timing-driven step; the ports are placed and stay.
tcl(f"global_placement -skip_initial_place -timing_driven -keep_resize_below_overflow 0 -density {density}")
places = {}
for inst in movable:
    if inst.getPlacementStatus() != "PLACED":
        raise SystemExit(f"{inst.getName()} is no longer a placed cell after the spread")
    places[inst.getName()] = list(inst.getLocation())
with open(result, "w") as handle:
    json.dump(places, handle)
print(f"spread {len(places)} cells", flush=True)
