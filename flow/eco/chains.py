# Scan chains of a changed database, traced from each scan_in port, and their balance
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CHAINS_ODB"])
block = design.getBlock()
report = os.environ["CHAIN_REPORT"]
balance_limit = float(os.environ.get("SCAN_BALANCE_PCT", "5"))
scan_masters = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        return bterm
    return None


def repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf") or name.startswith("sg13g2_dlygate")


def scan_source(flop):
    net = flop.findITerm("SCD").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if inst.getMaster().getName() in scan_masters:
            return inst.getName()
        if not repeater(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        pin = "CLK" if cell.findITerm("GCLK") is not None else "A"
        if cell.findITerm(pin) is None:
            return None
        net = cell.findITerm(pin).getNet()
    return None


# Each flop after its scan source
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
following = {}
for flop in flops:
    source = scan_source(flop)
    if source is None:
        sys.exit(f"FAIL: {flop.getName()} has no scan source")
    if source in following:
        sys.exit(f"FAIL: {source} feeds both {following[source]} and {flop.getName()}")
    following[source] = flop.getName()

# Chains from the ports
chains = {}
for port in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", port.getName())
    if not match:
        continue
    members = []
    current = following.get(port.getName())
    while current is not None and current not in members:
        members.append(current)
        current = following.get(current)
    chains[int(match.group(1))] = members
stitched = sum(len(members) for members in chains.values())
if stitched != len(flops):
    sys.exit(f"FAIL: {stitched} of {len(flops)} scan flops are on a chain")

with open(report, "w") as handle:
    for number in sorted(chains):
        members = chains[number]
        handle.write(f"chain {number} {clock_port(block.findInst(members[0]))} {len(members)}\n")
        for name in members:
            handle.write(f"  {name}\n")

# Balance among the chains of each clock
status = 0
clocks = {}
for number, members in chains.items():
    clocks.setdefault(clock_port(block.findInst(members[0])), []).append(len(members))
for clock, lengths in sorted(clocks.items()):
    spread = 100 * (max(lengths) - min(lengths)) / max(lengths)
    verdict = "ok" if spread <= balance_limit else "FAIL"
    print(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"spread {spread:.1f}% against {balance_limit:g}%: {verdict}")
    if verdict != "ok":
        status = 1
sys.exit(status)
