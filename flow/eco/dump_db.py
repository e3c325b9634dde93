# Netlist of a database as JSON, for locating a change
import json
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_START_ODB"])
block = design.getBlock()

cells = {}
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            pins[iterm.getMTerm().getName()] = net.getName()
    x, y = inst.getLocation()
    cells[inst.getName()] = {"master": inst.getMaster().getName(), "pins": pins, "x": x, "y": y,
                             "status": inst.getPlacementStatus()}

masters = {}
for library in design.getDb().getLibs():
    for master in library.getMasters():
        masters[master.getName()] = {"block": master.isBlock(),
                                     "pins": {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                                              if mterm.getSigType() not in ("POWER", "GROUND")}}

ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports[bterm.getName()] = {"direction": bterm.getIoType(), "net": net.getName() if net else None}

with open(os.environ["ECO_NETLIST_JSON"], "w") as handle:
    json.dump({"cells": cells, "ports": ports, "masters": masters, "dbu": block.getDbUnitsPerMicron()}, handle)
print(f"{len(cells)} cells, {len(ports)} ports")
