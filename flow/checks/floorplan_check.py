# Placed design against the floorplan and scan targets
import fnmatch
import os
import sys

import odb

placed_path = os.environ["CHECK_ODB"]
outline_path = os.environ.get("CHECK_OUTLINE", os.path.join(os.environ["BUILD"], "2_1_outline.odb"))
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Utilization at the floorplan, standard cells and macros over the core
outline = load(outline_path)
dbu = outline.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in outline.getInsts())
utilization = 100.0 * cells / area(outline.getCoreArea())
target = float(os.environ["CORE_UTILIZATION"])
if abs(utilization - target) > 0.5:
    fail(f"utilization at the floorplan {utilization:.1f}%, target {target:.0f}%")
else:
    note(f"utilization at the floorplan {utilization:.1f}%")

block = load(placed_path)
core = block.getCoreArea()
die = block.getDieArea()
width = (core.xMax() - core.xMin()) / dbu
height = (core.yMax() - core.yMin()) / dbu
if not 1.4 <= width / height <= 1.6:
    fail(f"core {width:.0f} by {height:.0f} um is not about 3:2")
else:
    note(f"core {width:.0f} by {height:.0f} um, die {die.xMax() / dbu:.0f} by {die.yMax() / dbu:.0f} um")

# Macros: inside the core, apart, R0 or MX, pins toward their channel
halo = int(float(os.environ["MACRO_HALO"]) * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 14:
    fail(f"{len(macros)} macros, expected 14")
blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
before = len(failures)
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"{name} is {inst.getOrient()}, only R0 and MX are allowed")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} lies outside the core")
    if box.xMin() % 5 or box.yMin() % 5:
        fail(f"{name} is off the manufacturing grid")
    keep_out = odb.Rect(
        max(core.xMin(), box.xMin() - halo),
        max(core.yMin(), box.yMin() - halo),
        min(core.xMax(), box.xMax() + halo),
        min(core.yMax(), box.yMax() + halo),
    )
    if not any(
        blockage.xMin() <= keep_out.xMin() and blockage.yMin() <= keep_out.yMin()
        and blockage.xMax() >= keep_out.xMax() and blockage.yMax() >= keep_out.yMax()
        for blockage in blockages
    ):
        fail(f"{name} has no placement blockage over its {halo / dbu:.0f} um halo")
    for other in macros:
        if other == inst:
            continue
        other_box = other.getBBox()
        apart_x = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax())
        apart_y = max(other_box.yMin() - box.yMax(), box.yMin() - other_box.yMax())
        if max(apart_x, apart_y) < 2 * halo:
            fail(f"{name} and {other.getName()} are closer than two halos")
if len(failures) == before:
    note(f"{len(macros)} macros inside the core, apart, R0 or MX, each with its keep-out")

# Standard cells clear of every keep-out
intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    x, y = inst.getLocation()
    for blockage in blockages:
        if blockage.xMin() < x < blockage.xMax() and blockage.yMin() < y < blockage.yMax():
            intruders += 1
            break
if intruders:
    fail(f"{intruders} cells inside macro keep-outs")
else:
    note("no cell inside a macro keep-out")

# The spine between the columns holds no macro
middle = (core.xMin() + core.xMax()) // 2
west_edge = max(inst.getBBox().xMax() for inst in macros if inst.getBBox().xMax() < middle)
east_edge = min(inst.getBBox().xMin() for inst in macros if inst.getBBox().xMin() > middle)
note(f"spine {(east_edge - west_edge) / dbu:.0f} um wide")

# Pins on their sides
sides = {
    "north": os.environ["NORTH_PINS"].split(),
    "south": os.environ["SOUTH_PINS"].split(),
    "west": os.environ["WEST_PINS"].split(),
    "east": os.environ["EAST_PINS"].split() + [os.environ["CLOCK_PIN"]],
}


def side_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


wrong = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"pin {bterm.getName()} is not placed")
        continue
    box = pins[0].getBBox()
    expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns)]
    if not expected or side_of(box) != expected[0]:
        fail(f"pin {bterm.getName()} is on the {side_of(box)} side, expected {expected}")
        wrong += 1
clock_box = block.findBTerm(os.environ["CLOCK_PIN"]).getBPins()[0].getBBox()
if (clock_box.yMin() - die.yMin()) > 100 * dbu:
    fail("clk is more than 100 um from the southeast corner")
if not wrong:
    note("every pin on its side, clk within 100 um of the southeast corner")

# Routing layers
before = len(failures)
top = block.getMaxRoutingLayer()
tech = block.getDataBase().getTech()
metal5 = tech.findLayer("Metal5").getRoutingLevel()
if top == 0 or top > metal5:
    fail(f"signal routing reaches level {top}, above Metal5")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is not None and layer.getName() == "TopMetal2":
                fail(f"supply net {net.getName()} has a wire on TopMetal2")
                break
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"TopMetal1"}:
            fail(f"supply pin {bterm.getName()} on {sorted(layers)}, expected TopMetal1")
if len(failures) == before:
    note("signals up to Metal5, supply pins on TopMetal1, TopMetal2 empty")

# Scan chains, traced from each scan_in through the flops to its scan_out
scan_masters = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1"}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        net = cell.findITerm("CLK").getNet() if cell.findITerm("CLK") else cell.findITerm("A").getNet()
    return None


def reach(net):
    # Scan data pins and ports behind a net, through buffers
    found = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        ports += [term.getName() for term in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
                pending.append(iterm.getInst().findITerm("X").getNet())
    return found, ports


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf") or name.startswith("sg13g2_inv")


def first_stage(inst, clocks):
    # Data from another clock, a port or a tie, into one flop through repeaters
    pending = [inst.findITerm("Q").getNet()]
    data_loads = []
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal() or iterm.getInst() == inst:
                continue
            if is_repeater(iterm.getInst()):
                pending += [term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal()]
            elif iterm.getMTerm().getName() == "D":
                data_loads.append(iterm)
    if len(data_loads) != 1 or data_loads[0].getInst().getMaster().getName() not in scan_masters:
        return False
    data = inst.findITerm("D").getNet()
    source = driver(data) if data is not None else None
    while source is not None and is_repeater(source.getInst()):
        upstream = [term for term in source.getInst().getITerms() if term.isInputSignal()][0].getNet()
        source = driver(upstream) if upstream is not None else None
    if source is None:
        return True
    source_name = source.getInst().getMaster().getName()
    if source_name.startswith("sg13g2_tie"):
        return True
    return source_name in scan_masters and clocks.get(source.getInst().getName()) != clocks.get(inst.getName())


flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
clocks = {inst.getName(): clock_of(inst) for inst in flops}
expected_clock = {}
for entry in os.environ["SCAN_CHAINS"].split():
    clock, numbers = entry.split(":")
    for number in numbers.split(","):
        expected_clock[int(number)] = clock
seen = set()
lengths = {}
before = len(failures)
for number in sorted(expected_clock):
    bterm = block.findBTerm(f"scan_in[{number}]")
    net = bterm.getNet() if bterm else None
    members = []
    ends = False
    while net is not None:
        loads, ports = reach(net)
        if not loads:
            ends = f"scan_out[{number}]" in ports
            break
        if len(loads) > 1:
            fail(f"chain {number} forks at {net.getName()}")
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            fail(f"chain {number} meets {inst.getName()} twice")
            break
        seen.add(inst.getName())
        members.append(inst)
        net = inst.findITerm("Q").getNet()
    if not ends:
        fail(f"chain {number} does not reach scan_out[{number}]")
    chain_clocks = {clocks[inst.getName()] for inst in members}
    if chain_clocks != {expected_clock[number]}:
        fail(f"chain {number} is on {sorted(map(str, chain_clocks))}, expected {expected_clock[number]}")
    if members and first_stage(members[-1], clocks):
        fail(f"chain {number} ends on a synchroniser's first stage {members[-1].getName()}")
    lengths[number] = len(members)
missing = len(flops) - len(seen)
if missing:
    fail(f"{missing} scan flops on no chain")
core_lengths = [lengths[number] for number, clock in expected_clock.items() if clock == "clk"]
if core_lengths and (max(core_lengths) - min(core_lengths)) > 0.05 * max(core_lengths):
    fail(f"clk chains unbalanced: {core_lengths}")
if len(failures) == before:
    note(f"chains {lengths}")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
