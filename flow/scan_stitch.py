# Scan chains stitched by location after global placement
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.readDb(f"{build}/5_place.odb")
block = design.getBlock()
db = design.getDb()
scan_masters = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1"}
clock_gate = "sg13g2_slgcp_1"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        return bterm
    return None


# Clock of a flop: its port, through clock gates and buffers
def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        if cell.getMaster().getName() == clock_gate:
            net = cell.findITerm("CLK").getNet()
        else:
            inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
clocks = {inst.getName(): clock_of(inst) for inst in flops}


# Single-input cells that pass a value on unchanged or inverted
def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf") or name.startswith("sg13g2_inv")


def repeated_loads(net):
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_repeater(iterm.getInst()):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0].getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
        loads += list(current.getBTerms())
    return loads


def repeated_source(net):
    source = driver(net)
    while isinstance(source, odb.dbITerm) and is_repeater(source.getInst()):
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        upstream = inputs[0].getNet()
        source = driver(upstream) if upstream is not None else None
    return source


# A synchroniser's first stage takes data from another clock, a port or a tie,
# and feeds only the next stage, through inverters where it resets to one. That
# stage always follows it in the chain, so no chain ends on a first stage.
def next_stage(inst):
    output = inst.findITerm("Q").getNet()
    loads = [load for load in repeated_loads(output) if not (isinstance(load, odb.dbITerm) and load.getInst() == inst)]
    if len(loads) != 1 or not isinstance(loads[0], odb.dbITerm):
        return None
    second = loads[0].getInst()
    if second.getMaster().getName() not in scan_masters or loads[0].getMTerm().getName() != "D":
        return None
    if clocks[second.getName()] != clocks[inst.getName()]:
        return None
    data = inst.findITerm("D").getNet()
    source = repeated_source(data) if data is not None else None
    if source is None or isinstance(source, odb.dbBTerm):
        return second
    source_inst = source.getInst()
    if source_inst.getMaster().getName().startswith("sg13g2_tie"):
        return second
    if source_inst.getMaster().getName() in scan_masters and clocks[source_inst.getName()] != clocks[inst.getName()]:
        return second
    return None


units = []
followers = set()
for inst in flops:
    second = next_stage(inst)
    if second is not None:
        units.append([inst, second])
        followers.add(second.getName())
        print(f"synchroniser {inst.getName()} then {second.getName()}")
units += [[inst] for inst in flops if inst.getName() not in followers and not any(unit[0] == inst for unit in units)]

# Serpentine order over horizontal bands
core = block.getCoreArea()
bands = int(os.environ["SCAN_BANDS"])
band_height = (core.yMax() - core.yMin()) / bands


def position(unit):
    x, y = unit[0].getLocation()
    band = min(bands - 1, int((y - core.yMin()) / band_height))
    return (band, x if band % 2 == 0 else -x)


units.sort(key=position)

# Chains of each clock, balanced by flop count
plan = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    plan[clock] = [int(number) for number in numbers.split(",")]
unknown = {clocks[unit[0].getName()] for unit in units} - set(plan)
if unknown:
    raise SystemExit(f"flops on clocks without a chain: {unknown}")
chains = {}
for clock, numbers in plan.items():
    members = [unit for unit in units if clocks[unit[0].getName()] == clock]
    total = sum(len(unit) for unit in members)
    count = 0
    for unit in members:
        chain = numbers[min(len(numbers) - 1, count * len(numbers) // total)]
        chains.setdefault(chain, []).extend(unit)
        count += len(unit)


# Ports and their buffers
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


buffer_master = db.findMaster("sg13g2_buf_2")


def input_buffer(name, x, y):
    bterm, net = port_net(name)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
        buffer = loads[0].getInst()
        output = buffer.findITerm("X").getNet()
        for iterm in list(output.getITerms()):
            if iterm.isInputSignal():
                iterm.disconnect()
        return output
    for iterm in loads:
        iterm.disconnect()
    buffer = odb.dbInst_create(block, buffer_master, f"{name}_buffer".replace("[", "_").replace("]", ""))
    buffer.findITerm("A").connect(net)
    output = odb.dbNet_create(block, f"{name}_buffered".replace("[", "_").replace("]", ""))
    buffer.findITerm("X").connect(output)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return output


def output_to(name, source_net, x, y):
    bterm, net = port_net(name)
    source = driver(net)
    if isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("sg13g2_buf"):
        buffer = source.getInst()
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(source_net)
        return
    # A tie cell drives other pins too, so the port moves to a net of its own
    net = odb.dbNet_create(block, f"{name}_scan".replace("[", "_").replace("]", ""))
    bterm.connect(net)
    buffer = odb.dbInst_create(block, buffer_master, f"{name}_buffer".replace("[", "_").replace("]", ""))
    buffer.findITerm("A").connect(source_net)
    buffer.findITerm("X").connect(net)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")


# Stitch
report = open(f"{build}/reports/scan_chains.txt", "w")
for number in sorted(chains):
    members = chains[number]
    first_x, first_y = members[0].getLocation()
    data = input_buffer(f"scan_in[{number}]", first_x, first_y)
    for inst in members:
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(data)
        data = inst.findITerm("Q").getNet()
    last_x, last_y = members[-1].getLocation()
    output_to(f"scan_out[{number}]", data, last_x, last_y)
    clock = clocks[members[0].getName()]
    print(f"chain {number}: {clock}, {len(members)} flops")
    report.write(f"chain {number} {clock} {len(members)}\n")
    for inst in members:
        report.write(f"  {inst.getName()}\n")
report.close()

design.writeDb(f"{build}/6_scan.odb")
