# Mux-D scan flops in place of plain ones
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
db = design.getDb()

twins = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
}

# Scan enable from its port
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("no net on port scan_en")

# Swap each flop. Until the chains are stitched by location after placement,
# its scan data pin takes its own output, which keeps every endpoint timed.
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name not in twins:
        continue
    twin = db.findMaster(twins[name])
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    # The twin has more pins, so the flop is made anew under its own name
    flop_name = inst.getName()
    inst.rename(flop_name + "_plain")
    flop = odb.dbInst_create(block, twin, flop_name)
    for pin_name, net in connections.items():
        if net is not None:
            flop.findITerm(pin_name).connect(net)
    flop.findITerm("SCE").connect(scan_enable)
    output = flop.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, flop_name + "_scan"))
    flop.findITerm("SCD").connect(output.getNet())
    odb.dbInst_destroy(inst)
    swapped += 1

print(f"scan flops: {swapped}")
design.writeDb(f"{build}/2_floorplan.odb")
