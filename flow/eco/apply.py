# Edits of a functional change on the routed database, then an incremental route
import bisect
import json
import os
import re
import subprocess
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
back = os.environ["BACK"]
reports = os.path.join(back, "reports")
os.makedirs(reports, exist_ok=True)
started = time.time()
timings = []


def step(label):
    now = time.time()
    timings.append((label, now - step.last))
    print(f"[{now - started:7.1f} s] {label}", flush=True)
    step.last = now


step.last = started
edits = json.load(open(os.environ["ECO_EDITS"]))
design.readDb(os.environ["ECO_START_ODB"])
block = design.getBlock()
db = design.getDb()
tcl = design.evalTclString


def check_placement():
    """check_placement, whose error stops the stage: the wrapper above only prints it"""
    if tcl("catch {check_placement -verbose} ::placement_message") != "0":
        raise SystemExit(f"check_placement failed: {tcl('set ::placement_message')}")


tcl("source flow/common.tcl")
# Slow and fast corners, for the repair of the change's own nets below
tcl("define_corners slow fast")
tcl("read_liberty -corner slow $::env(SLOW_LIB)")
tcl("foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }")
tcl("read_liberty -corner fast $::env(FAST_LIB)")
tcl("foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }")
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
tcl("routing_layers")
tcl("set_global_routing_layer_adjustment Metal2 $::env(GROUTE_ADJUST_METAL2)")
tcl("set_global_routing_layer_adjustment Metal3 $::env(GROUTE_ADJUST_METAL3)")
step("read the start database")

# A change over the cell limit is still built, so that its revision can be
# judged; make check-eco-size fails on the count written below.
limit = int(os.environ.get("ECO_CELL_LIMIT", "300"))
adding = len(edits["added_cells"]) + len(edits["new_flops"])
print(f"cells to add: {adding} against the limit of {limit}", flush=True)

# Placement before the change, to count what moves
before = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
          for inst in block.getInsts()}
fill = set(os.environ["FILL_CELLS"].split())

tcl("remove_fillers")
tcl("global_route -start_incremental")
step("fillers out, incremental global route open")


def net_named(name):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"no net {name} in the database")
    return net


def inst_named(name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"no instance {name} in the database")
    return inst


touched = set()


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"{inst.getName()} has no pin {pin}")
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
    if net is None:
        iterm.disconnect()
    else:
        iterm.connect(net)
        touched.add(net.getName())


# Scan chains: each scan flop's data comes from the flop before it, or from a scan_in port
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
    """The flop or port that feeds this flop's scan data, through buffers."""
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


flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
following = {}
for flop in flops:
    source = scan_source(flop)
    if source is not None:
        following[source] = flop.getName()
chains = {}
for port in block.getBTerms():
    if port.getName().startswith("scan_in"):
        members = []
        current = following.get(port.getName())
        while current is not None and current not in members:
            members.append(current)
            current = following.get(current)
        chains[port.getName()] = members
step(f"traced {len(chains)} scan chains of {', '.join(str(len(members)) for members in chains.values())} flops")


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


chain_clock = {port: clock_port(inst_named(members[0])) for port, members in chains.items() if members}

# New nets and cells
for name in edits["added_nets"]:
    odb.dbNet_create(block, name)
created = []
for cell in edits["added_cells"] + edits["new_flops"]:
    master = db.findMaster(cell["master"])
    if master is None:
        raise SystemExit(f"no master {cell['master']}")
    inst = odb.dbInst_create(block, master, cell["name"])
    created.append(inst)
    for pin, net in cell["pins"].items():
        connect(inst, pin, net_named(net))
step(f"added {len(created)} cells and {len(edits['added_nets'])} nets")

# Reconnections; a pin given no net is left open, as the old driver of a cut net is
for item in edits["reconnects"]:
    net = net_named(item["net"]) if item["net"] else None
    if item["cell"] == "port":
        bterm = block.findBTerm(item["pin"])
        touched.add(bterm.getNet().getName())
        bterm.connect(net)
        touched.add(net.getName())
    else:
        connect(inst_named(item["cell"]), item["pin"], net)
step(f"reconnected {len(edits['reconnects'])} pins")

# Removed flops leave their chain: the next flop takes their scan data
for name in edits["removed_state"]:
    inst = block.findInst(name)
    if inst is None or inst.getMaster().getName() not in scan_masters:
        continue
    scan_data = inst.findITerm("SCD").getNet()
    output = inst.findITerm("Q").getNet()
    for iterm in list(output.getITerms()) if output else []:
        if iterm.getMTerm().getName() == "SCD" or (repeater(iterm.getInst()) and iterm.isInputSignal()):
            connect(iterm.getInst(), iterm.getMTerm().getName(), scan_data)
    for members in chains.values():
        if name in members:
            members.remove(name)

# Removed cells
removed = 0
for name in edits["removed_cells"] + edits["removed_diodes"]:
    inst = block.findInst(name)
    if inst is None:
        continue
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)
    removed += 1
step(f"removed {removed} cells")


# New cells start at the mean of the cells they connect to
def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_names = {inst.getName() for inst in created}
position = {}
for inst in created:
    position[inst.getName()] = None
for round_number in range(30):
    for inst in created:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in ("SCE", "SCD"):
                continue
            if net.getITermCount() > 40:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                if neighbour.getName() in new_names:
                    if position[neighbour.getName()] is not None:
                        points.append(position[neighbour.getName()])
                elif neighbour.getMaster().getName() not in fill:
                    points.append(center(neighbour))
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    box = pin.getBBox()
                    points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        if points:
            position[inst.getName()] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
core = block.getCoreArea()
for inst in created:
    x, y = position[inst.getName()] or ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# New flops: clock from the nearest leaf of their clock with room, scan at the
# cheapest place in the shortest chain of that clock
def plain(name):
    return name.replace("\\", "")


def clock_source(net):
    """The port or clock gate above a clock net, through the tree's buffers.
    Copies of a gate that the tree made count as the gate."""
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return ("port", source.getName())
        cell = source.getInst()
        if cell.findITerm("GCLK") is not None:
            return ("gate", re.sub(r"_copy\d+$", "", plain(cell.getName())))
        if not repeater(cell):
            return None
        net = cell.findITerm("A").getNet()
    return None


# The tree builder balances some leaves with a load cell whose output is left
# open. Such a leaf still ends the tree: on run 18, three hclk leaves of 3 or 4
# flops and one load cell had room for the second change's flops, which went
# onto a net inside the tree instead.
def dummy_load(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
    return bool(outputs) and all(iterm.getNet() is None for iterm in outputs)


leaf_nets = {}
for net in block.getNets():
    source = driver(net)
    if not isinstance(source, odb.dbITerm):
        continue
    cell = source.getInst()
    gated = source.getMTerm().getName() == "GCLK"
    if not gated and (net.getSigType() != "CLOCK" or not cell.getMaster().getName().startswith("sg13g2_buf")):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    flops_here = [iterm for iterm in loads
                  if iterm.getInst().getMaster().getName() in scan_masters and iterm.getMTerm().getName() == "CLK"]
    ends_tree = len(flops_here) + sum(dummy_load(iterm.getInst()) for iterm in loads) == len(loads)
    if flops_here:
        leaf_nets[net.getName()] = (net, ends_tree, clock_source(net))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


chain_report = []
flop_leaf = {}

# New flops are legalised first, where their logic puts them, with every other
# cell locked. Each then takes the leaf of its clock whose driver lies nearest,
# and one that lies over 100 um from every leaf with room moves to its leaf's
# flops. On run 13 every flop was put at the centre of its leaf's flops and
# legalised with the logic: two landed some 160 um from their leaf, and the
# clock gate copy that drives it then saw 435 ps of slew.
flop_names = {flop["name"] for flop in edits["new_flops"]}
locked = []
for inst in block.getInsts():
    if inst.getName() not in flop_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
for inst in created:
    inst.setPlacementStatus("LOCKED" if inst.getName() in flop_names else "PLACED")

# A clock gate copy drives its leaf with the smallest gate, so a flop on such
# a leaf moves to it from much closer than to a clock buffer. On run 15 two
# flops 95 and 115 um from a gate copy gave its leaf 239 ps of slew at the
# typical corner, and the copy's own flop a hold miss at its scan data pin.
LEAF_REACH = 100
GATE_REACH = 20
# A flop on a net inside the tree looks further for a free place by its
# buffer: within 20 um of hclk's tree buffers, 5 of 8 such flops found none
# and the legaliser then put them up to 584 um away (trial on run 15)
TREE_REACH = 100

# Free sites of each row, for flops that go next to a clock gate. The legaliser
# put such a flop where the rows had room, up to 137 um from its gate on run
# 15, so the flop takes the free place nearest the gate, and the gate copy of
# its clock with the nearest free place is chosen.
row_height = None
row_spans = {}
for row in block.getRows():
    box = row.getBBox()
    row_height = box.yMax() - box.yMin()
    row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient()))
taken = {y: [] for y in row_spans}
logic_names = {inst.getName() for inst in created} - flop_names


def take(box, keep_sorted=False):
    for y in taken:
        if y < box.yMax() and y + row_height > box.yMin():
            if keep_sorted:
                bisect.insort(taken[y], (box.xMin(), box.xMax()))
            else:
                taken[y].append((box.xMin(), box.xMax()))


for inst in block.getInsts():
    if inst.getName() not in logic_names and inst.isPlaced():
        take(inst.getBBox())
for blockage in block.getBlockages():
    if not blockage.isSoft():
        take(blockage.getBBox())
for y in taken:
    taken[y].sort()


def free_place(point, width, reach):
    """The free, site-aligned place for a cell of this width nearest the point"""
    best = None
    for y, spans in row_spans.items():
        dy = abs(y + row_height / 2 - point[1])
        if dy > reach:
            continue
        cells = taken[y]
        for x0, x1, site, orient in spans:
            low = max(x0, point[0] - reach)
            high = min(x1, point[0] + reach)
            if high - low < width:
                continue
            edge = x0 + -(-(low - x0) // site) * site
            index = max(bisect.bisect_left(cells, (edge, edge)) - 1, 0)
            while edge + width <= high:
                if index < len(cells) and cells[index][0] < high:
                    left, right = cells[index]
                    index += 1
                    if right <= edge:
                        continue
                else:
                    left, right = high, high
                gap_end = min(left, high)
                if gap_end - edge >= width:
                    x = edge + (point[0] - width / 2 - edge) // site * site
                    x = int(min(max(x, edge), edge + (gap_end - edge - width) // site * site))
                    cost = abs(x + width / 2 - point[0]) + dy
                    if best is None or cost < best[0]:
                        best = (cost, x, y, orient)
                if right >= high:
                    break
                edge = x0 + -(-(max(edge, right) - x0) // site) * site
    return best


moved_to_leaf = []
placed_at_gate = []
for flop in edits["new_flops"]:
    inst = inst_named(flop["name"])
    here = center(inst)
    clock = flop["clock"]
    if clock is None or clock["kind"] not in ("port", "gate"):
        raise SystemExit(f"{flop['name']}: clock {clock} is neither a clock port nor a clock gate")
    wanted = (clock["kind"], plain(clock["name"]))
    # A leaf that clocks only flops comes first; a net that also feeds the
    # tree below it serves where every leaf of the clock is full.
    best = None
    for net, pure, source in leaf_nets.values():
        if source != wanted:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) >= 8:
            continue
        leaf_driver = driver(net).getInst()
        rank = (not pure, False, distance(here, center(leaf_driver)))
        if leaf_driver.findITerm("GCLK") is not None or not pure:
            reach = GATE_REACH if pure else TREE_REACH
            place = free_place(center(leaf_driver), inst.getMaster().getWidth(),
                               2 * reach * block.getDbUnitsPerMicron())
            room = place is not None and place[0] <= reach * block.getDbUnitsPerMicron()
            rank = (not pure, not room, rank[2])
        if best is None or rank < best[0]:
            best = (rank, net)
    if best is None:
        raise SystemExit(f"no leaf of {clock['name']} with room for {flop['name']}")
    connect(inst, "CLK", best[1])
    flop_leaf[flop["name"]] = best[1]
    leaf_driver = driver(best[1]).getInst()
    place = None
    # A flop on a net inside the tree, where every leaf of its clock is full,
    # goes next to that net's buffer as a gated flop goes next to its gate. On
    # run 16 four such flops hung on a tree net 790 to 970 um from its buffer.
    if leaf_driver.findITerm("GCLK") is not None or best[0][0]:
        reach = TREE_REACH if best[0][0] else GATE_REACH
        place = free_place(center(leaf_driver), inst.getMaster().getWidth(),
                           2 * reach * block.getDbUnitsPerMicron())
    if place is not None:
        cost, x, y, orient = place
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(x, y)
        take(inst.getBBox(), keep_sorted=True)
        placed_at_gate.append(inst)
        continue
    # A flop far from its leaf's driver moves to the centre of its leaf's flops
    if best[0][2] > LEAF_REACH * block.getDbUnitsPerMicron():
        sinks = [center(iterm.getInst()) for iterm in best[1].getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getName() != flop["name"]
                 and iterm.getInst().getMaster().getName() in scan_masters]
        if not sinks:
            sinks = [center(leaf_driver)]
        x = sum(point[0] for point in sinks) / len(sinks)
        y = sum(point[1] for point in sinks) / len(sinks)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
        moved_to_leaf.append(inst)
# The legaliser checks the places next to the gates too
moved_to_leaf += placed_at_gate
if moved_to_leaf:
    moved_names = {inst.getName() for inst in moved_to_leaf}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in moved_names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    for inst in moved_to_leaf:
        inst.setPlacementStatus("LOCKED")

# A flop that the legaliser put far from its leaf's buffer loads the leaf with
# its wire. On run 23 two flops 236 um from theirs read 170 ps of clock slew at
# the typical corner against 150 ps, and run 21's new flops, up to 131 um from
# theirs, passed. A flop further than FLOP_REACH from a buffer's leaf takes the
# free place nearest the buffer of the leaf of its clock nearest to it that has
# one within LEAF_ROOM um.
FLOP_REACH = 150
LEAF_ROOM = 100
unit = block.getDbUnitsPerMicron()
for inst in moved_to_leaf:
    take(inst.getBBox(), keep_sorted=True)
replaced = []
for flop in edits["new_flops"]:
    inst = inst_named(flop["name"])
    leaf = flop_leaf[flop["name"]]
    leaf_driver = driver(leaf).getInst()
    if leaf_driver.findITerm("GCLK") is not None or distance(center(inst), center(leaf_driver)) <= FLOP_REACH * unit:
        continue
    options = []
    for net, pure, source in leaf_nets.values():
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst() != inst]
        if source != leaf_nets[leaf.getName()][2] or not pure or len(loads) >= 8 or \
                driver(net).getInst().findITerm("GCLK") is not None:
            continue
        options.append((distance(center(inst), center(driver(net).getInst())), net.getName(), net))
    for gap, name, net in sorted(options):
        place = free_place(center(driver(net).getInst()), inst.getMaster().getWidth(), 2 * LEAF_ROOM * unit)
        if place is None or place[0] > LEAF_ROOM * unit:
            continue
        cost, x, y, orient = place
        if net != leaf:
            connect(inst, "CLK", net)
            flop_leaf[flop["name"]] = net
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("LOCKED")
        take(inst.getBBox(), keep_sorted=True)
        replaced.append(inst)
        break
    else:
        print(f"{flop['name']}: none of the {len(options)} leaves of its clock with fewer than 8 loads has room "
              f"within {LEAF_ROOM} um of its buffer", flush=True)
if replaced:
    step(f"{len(replaced)} new flops far from their leaf's buffer moved next to a leaf buffer with room")
far = {True: 0, False: 0}
for name in sorted(flop_names):
    leaf_driver = driver(flop_leaf[name]).getInst()
    gated = leaf_driver.findITerm("GCLK") is not None
    gap = distance(center(inst_named(name)), center(leaf_driver))
    far[gated] = max(far[gated], gap)
    print(f"{name}: {gap / block.getDbUnitsPerMicron():.1f} um from {leaf_driver.getName()}")
step(f"placed the new flops, {len(placed_at_gate)} next to their clock gate or tree buffer and "
     f"{len(moved_to_leaf) - len(placed_at_gate)} "
     f"more at their leaf, at most "
     f"{far[False] / block.getDbUnitsPerMicron():.1f} um from a clock buffer and "
     f"{far[True] / block.getDbUnitsPerMicron():.1f} um from a clock gate that drives their leaf")

for flop in edits["new_flops"]:
    inst = inst_named(flop["name"])
    here = center(inst)
    leaf_net = flop_leaf[flop["name"]]
    leaf = leaf_net.getName()
    on_leaf = {iterm.getInst().getName() for iterm in leaf_net.getITerms() if iterm.isInputSignal()}

    # A gated flop joins a chain of the port above its gate, next to a flop of
    # its own leaf where the chain has one, since a link between leaves can
    # miss hold on its scan data pin (run 13: -0.20 ns at the slow corner)
    root = clock_port(inst)
    candidates = [port for port, clock_name in chain_clock.items() if clock_name == root]
    if not candidates:
        raise SystemExit(f"no scan chain of {root} for {flop['name']}")
    # Chains within two flops of the shortest keep the balance
    shortest = min(len(chains[port]) for port in candidates)
    choice = None
    for port in candidates:
        members = chains[port]
        if len(members) > shortest + 2:
            continue
        for index in range(len(members) - 1):
            previous = inst_named(members[index])
            following_flop = inst_named(members[index + 1])
            data = following_flop.findITerm("D").getNet()
            if data is not None and data == previous.findITerm("Q").getNet():
                continue
            cost = distance(center(previous), here) + distance(here, center(following_flop)) - \
                distance(center(previous), center(following_flop))
            rank = (members[index] not in on_leaf, cost)
            if choice is None or rank < choice[0]:
                choice = (rank, port, index)
    rank, port, index = choice
    members = chains[port]
    previous = inst_named(members[index])
    following_flop = inst_named(members[index + 1])
    # After a flop of its own leaf, the new flop reads the link where it still
    # carries only scan data, and hands its own output to the rest of the
    # link, with any hold buffers on it, since the two flops are clocked alike.
    # A repeater whose output also serves other loads stays on the old flop:
    # on the first build of run 15 one fed a clock gate's enable as well, and
    # 129 registers behind that gate changed function.
    sink = (following_flop, "SCD")
    net = following_flop.findITerm("SCD").getNet()
    previous_output = previous.findITerm("Q").getNet()
    if not rank[0]:
        while net is not None and net != previous_output:
            source = driver(net)
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                     and iterm.getInst().getMaster().getName() not in fill | {"sg13g2_antenna"}]
            if len(loads) != 1 or not isinstance(source, odb.dbITerm) or not repeater(source.getInst()):
                break
            sink = (source.getInst(), "A")
            net = source.getInst().findITerm("A").getNet()
    connect(inst, "SCD", net)
    connect(sink[0], sink[1], inst.findITerm("Q").getNet())
    # The scan enable comes from the neighbour's net with the fewest loads
    enables = [previous.findITerm("SCE").getNet(), following_flop.findITerm("SCE").getNet()]
    connect(inst, "SCE", min(enables, key=lambda net: net.getITermCount()))
    members.insert(index + 1, flop["name"])
    chain_report.append(f"{flop['name']}: clock leaf {leaf}, {port} after {members[index]}"
                        f"{'' if rank[0] else ', on its leaf'}")
for line in chain_report:
    print(line)
step(f"clocked and stitched {len(edits['new_flops'])} new flops")

# Legalise the new cells only
held = []
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    status = inst.getPlacementStatus()
    if status == "PLACED":
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
# Where asked for, the global placer spreads the new logic among the held
# cells first, from the places above
# The spreads are timing-driven where asked for (ECO_TIMING_DRIVEN): the placer's
# repair at each step is virtual and taken back, so no cell of the base changes,
# but in this session it lost the wires of 3,494 of 78,734 routed nets (run 42).
# So the spread runs on a copy of the database in a session of its own
# (flow/eco/spread.py), only the places of the cells that it moved come back,
# and a spread that loses any wire stops the stage.
spread_steps = []


def routed_nets():
    return sum(1 for net in block.getNets() if net.getWire() is not None)


def spread():
    wired = routed_nets()
    spread_places()
    lost = wired - routed_nets()
    if lost:
        raise SystemExit(f"the spread lost the wires of {lost} of {wired} routed nets")


def spread_places():
    density = os.environ.get("ECO_GLOBAL_DENSITY", "0.7")
    if os.environ.get("ECO_TIMING_DRIVEN") != "1":
        tcl(f"global_placement -skip_initial_place -skip_io -density {density}")
        return
    copy = os.path.join(back, "spread.odb")
    places_file = os.path.join(back, "spread.json")
    for path in (copy, places_file):
        if os.path.exists(path):
            os.remove(path)
    design.writeDb(copy)
    command = ["openroad", "-python", "-no_init", "-exit", "-threads", tcl("thread_count").strip(),
               "flow/eco/spread.py"]
    child = subprocess.run(command, env={**os.environ, "SPREAD_ODB": copy, "SPREAD_PLACES": places_file},
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(child.stdout, flush=True)
    if child.returncode != 0 or not os.path.exists(places_file):
        raise SystemExit(f"the spread's session failed with status {child.returncode}")
    places = json.load(open(places_file))
    moved_back = 0
    for name, (x, y) in places.items():
        inst = block.findInst(name)
        if inst is None or inst.getPlacementStatus() != "PLACED":
            raise SystemExit(f"the spread moved {name}, which is not a placed cell of this session")
        inst.setLocation(x, y)
        moved_back += 1
    steps = child.stdout.count("GPL-0100")
    spread_steps.append(steps)
    print(f"spread: {moved_back} cells placed from the copy, {steps} timing-driven steps", flush=True)
    os.remove(copy)


if os.environ.get("ECO_GLOBAL_PLACE") == "1":
    spread()
    step("global placement of the new logic with every other cell held")
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
for inst in created:
    inst.setPlacementStatus("PLACED")
check_placement()
tcl("global_connect")
step("placed the new cells with every other cell and the new flops locked")

# Repair of the change's own nets
# The copied cones come from synthesis unsized and unbuffered: on run 11's
# database their smallest gates drove up to 260 fF, a tag macro's write
# enable saw 4.4 ns of slew and setup missed by 13 ns at the slow corner.
# Every net that the edits did not touch, and every cell that was there
# before and has no pin on a net of the change, is held with dont_touch, so
# that repair sizes and buffers only the new cells and the nets that they
# drive or load; the clock nets are held too. A cell of the base on a net of
# the change stays free, since a buffer in front of its pin reconnects it
# (with it held, repair_design stopped with RSZ-3006). Pin swaps, gate clones
# and buffer removal are left out, as they would change the base's cells; a
# base cell that repair resizes gets its own master back afterwards.
# Parasitics are estimated from placement and the function's SDC is read
# afterwards, as the flow's repair stages do. The state loop's derate of the
# flow's repair is not applied here: the change spends that reserve.
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
tcl("routing_layers")
tcl("estimate_parasitics -placement")
tcl("set ::clock_tree_built 1")
tcl("read_constraints $::env(FUNC_SDC)")
tcl("set_dont_use $::env(REPAIR_DONT_USE_CELLS)")
tcl("set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]")
clock_nets = {net.getName() for net, pure, source in leaf_nets.values()}
added_nets = set(edits["added_nets"])
held_nets = []
free_insts = set(new_names)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if name in touched or name in added_nets:
        if net.getSigType() != "CLOCK" and name not in clock_nets:
            free_insts.update(iterm.getInst().getName() for iterm in net.getITerms())
            continue
    held_nets.append(net)
held_insts = [inst for inst in block.getInsts() if inst.getName() not in free_insts]
base_free = [inst for inst in block.getInsts() if inst.getName() in free_insts and inst.getName() in before]
print(f"repair may reconnect {len(base_free)} cells of the base", flush=True)
for inst in held_insts:
    inst.setDoNotTouch(True)
for net in held_nets:
    net.setDoNotTouch(True)
print(f"repair holds {len(held_insts)} cells and {len(held_nets)} nets", flush=True)


def worst(label):
    figures = {}
    for corner in ("slow", "fast"):
        for kind in ("max", "min"):
            figures[f"{corner}_{'setup' if kind == 'max' else 'hold'}"] = round(float(tcl(
                f"sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene {corner}] {kind}]")), 3)
    print(f"{label}: " + ", ".join(f"{key} {value:+.3f} ns" for key, value in figures.items()), flush=True)
    return figures


def must(command):
    """Run a repair command; an error of OpenROAD stops the stage."""
    if tcl(f"catch {{{command}}} ::repair_message") != "0":
        raise SystemExit(f"{command.split()[0]} failed: {tcl('set ::repair_message')}")


repair_slack = {"before": worst("estimated slack before repair")}
must("repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)")
step("repair_design on the change's nets")
repair_slack["after_design"] = worst("after repair_design")
before_setup = {inst.getName() for inst in block.getInsts()}
must("repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 "
    "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal")
step("setup repair on the change's nets")

# Strings of repair buffers
# Setup repair can leave a string of buffers in front of a load, each driving
# only the next. Every buffer that setup repair added and whose only load is
# another such buffer is removed, and setup is repaired again by sizing alone.
# The wire buffers of repair_design stay, since a long wire needs them.
if os.environ.get("ECO_REMOVE_STRINGS") == "1":
    added_by_repair = {inst.getName(): inst for inst in block.getInsts() if inst.getName() not in before_setup}
    links = []
    for name, inst in added_by_repair.items():
        if not repeater(inst):
            continue
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
        loads = [iterm for iterm in output.getITerms() if iterm.isInputSignal()] if output else []
        if len(loads) == 1 and loads[0].getInst().getName() in added_by_repair and repeater(loads[0].getInst()):
            links.append(name)
    # by hand, since remove_buffers stops with GRT-0703 inside the incremental route
    for name in links:
        inst = added_by_repair[name]
        source = inst.findITerm("A").getNet()
        output = inst.findITerm("X").getNet()
        for iterm in list(output.getITerms()):
            if iterm.getInst().getName() != name:
                connect(iterm.getInst(), iterm.getMTerm().getName(), source)
        connect(inst, "A", None)
        connect(inst, "X", None)
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(output)
    repair_slack["strings_removed"] = worst(f"{len(links)} buffers of strings removed")
    must("repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 "
        "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering")
    step(f"removed {len(links)} buffers of strings and sized again")
tcl("unset_case_analysis [get_ports scan_en]")
must("repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) "
    "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal")
tcl("set_case_analysis 0 [get_ports scan_en]")
step("hold repair on the change's nets")
restored = 0
for inst in base_free:
    if inst.getMaster().getName() != before[inst.getName()][2]:
        inst.swapMaster(db.findMaster(before[inst.getName()][2]))
        restored += 1
print(f"{restored} base cells that repair resized have their own masters again", flush=True)
repair_slack["after"] = worst("estimated slack after repair")
for inst in held_insts:
    inst.setDoNotTouch(False)
for net in held_nets:
    net.setDoNotTouch(False)

# Cells that repair added are new cells too; legalise them with the rest locked
# (repair may also have removed or replaced a new cell, so the list is read again)
repaired = [inst for inst in block.getInsts() if inst.getName() not in before and inst.getName() not in new_names]
created = [inst for inst in block.getInsts() if inst.getName() not in before]
new_names = {inst.getName() for inst in created}
held = []
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
# Where asked for, the global placer spreads the repaired logic again, with
# the new flops held by their clock, before the legaliser sees it
# Repair may have resized a flop, so the legaliser then moves flops too.
if os.environ.get("ECO_GLOBAL_PLACE") == "1":
    flops_held = [inst for inst in created
                  if inst.getName() in flop_names and inst.getPlacementStatus() == "PLACED"]
    places = {inst.getName(): inst.getLocation() for inst in created}
    for inst in flops_held:
        inst.setPlacementStatus("LOCKED")
    spread()
    for inst in flops_held:
        inst.setPlacementStatus("PLACED")
    step("global placement of the repaired logic with every other cell held")
    tcl("estimate_parasitics -placement")
    repair_slack["spread"] = worst("estimated slack of the spread placement")

    # The second change lost 2.75 ns here on run 23, where new flops lay far
    # from their leaves: the spread pulled its few cells apart, up to 450 um
    # between neighbours on one path, and nothing repairs setup after it. A
    # spread that loses more than ECO_SPREAD_LOSS of slow setup is undone, and
    # the legaliser takes the places of the repair.
    loss = repair_slack["after"]["slow_setup"] - repair_slack["spread"]["slow_setup"]
    if loss > float(os.environ["ECO_SPREAD_LOSS"]):
        for inst in created:
            inst.setLocation(*places[inst.getName()])
        tcl("estimate_parasitics -placement")
        repair_slack["spread_undone"] = worst(f"spread undone after a loss of {loss:.3f} ns")
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
check_placement()
tcl("global_connect")
step(f"repair added {len(repaired)} cells; placed them with every other cell locked")

# Further rounds of repair on the legalised placement, where asked for. Each
# frees the cells and nets that the change and the rounds before it added.
rounds = int(os.environ.get("ECO_REPAIR_ROUNDS", "1"))
for round_number in range(2, rounds + 1):
    tcl("estimate_parasitics -placement")
    repair_slack[f"round{round_number}_before"] = worst(f"round {round_number}: estimated slack before repair")
    new_now = {inst.getName() for inst in block.getInsts() if inst.getName() not in before}
    free_nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() in clock_nets:
            continue
        if net.getName() in touched or net.getName() in added_nets or \
                any(iterm.getInst().getName() in new_now for iterm in net.getITerms()):
            free_nets.add(net.getName())
    free_insts = set(new_now)
    for name in free_nets:
        free_insts.update(iterm.getInst().getName() for iterm in block.findNet(name).getITerms())
    held_nets = [net for net in block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in free_nets]
    held_insts = [inst for inst in block.getInsts() if inst.getName() not in free_insts]
    base_free = [inst for inst in block.getInsts() if inst.getName() in free_insts and inst.getName() in before]
    for inst in held_insts:
        inst.setDoNotTouch(True)
    for net in held_nets:
        net.setDoNotTouch(True)
    must("repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_CAP_MARGIN)")
    must("repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 "
         "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal")
    tcl("unset_case_analysis [get_ports scan_en]")
    must("repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) "
         "-skip_pin_swap -skip_gate_cloning -skip_buffer_removal")
    tcl("set_case_analysis 0 [get_ports scan_en]")
    for inst in base_free:
        if inst.getMaster().getName() != before[inst.getName()][2]:
            inst.swapMaster(db.findMaster(before[inst.getName()][2]))
            restored += 1
    for inst in held_insts:
        inst.setDoNotTouch(False)
    for net in held_nets:
        net.setDoNotTouch(False)
    held = []
    for inst in block.getInsts():
        if inst.getName() in before and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            held.append(inst)
    if os.environ.get("ECO_GLOBAL_PLACE") == "1":
        flops_held = [inst for inst in block.getInsts()
                      if inst.getName() in flop_names and inst.getPlacementStatus() == "PLACED"]
        for inst in flops_held:
            inst.setPlacementStatus("LOCKED")
        spread()
        for inst in flops_held:
            inst.setPlacementStatus("PLACED")
        step(f"round {round_number}: global placement of the repaired logic with every other cell held")
    for inst in held:
        inst.setPlacementStatus("PLACED")
    check_placement()
    tcl("global_connect")
    step(f"round {round_number} of repair; new cells legalised with every other cell locked")
    repaired = [inst for inst in block.getInsts() if inst.getName() not in before and inst.getName() not in new_names]
    created = [inst for inst in block.getInsts() if inst.getName() not in before]

# A trial ends here, with the slack that placement parasitics give, so that a
# way of building the change is judged before it is routed.
if os.environ.get("ECO_TRIAL") == "1":
    tcl("estimate_parasitics -placement")
    repair_slack["placed"] = worst("estimated slack of the legalised placement")
    loop_report = os.path.join(reports, "trial_loop.rpt")
    tcl("report_checks -path_delay max -corner slow -fields {fanout cap slew} "
        f"-to [get_pins {{state_loop.state_*.u_macro/B_DIN*}}] > {loop_report}")
    tcl(f"report_checks -path_delay min -corner slow -fields {{fanout cap slew}} >> {loop_report}")
    loop = open(loop_report).read()
    loop_slack = re.findall(r"(-?\d+\.\d+)\s+slack", loop)
    if not loop_slack:
        raise SystemExit("no slack in the state loop's report")
    trial = {"cells_added": len(created), "logic_added": len(edits["added_cells"]),
             "repair_added": len(repaired), "estimated_slack": repair_slack, "spread_steps": spread_steps,
             "state_loop_slack": float(loop_slack[0])}
    with open(os.path.join(reports, "trial.json"), "w") as handle:
        json.dump(trial, handle, indent=1)
    print(json.dumps(trial, indent=1))
    raise SystemExit(0)

moved = []
for inst in block.getInsts():
    name = inst.getName()
    if name in before and (inst.getLocation(), inst.getOrient()) != before[name][:2]:
        moved.append(name)
for inst in created:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(iterm.getNet().getName())

# Wires of every touched net go, and the router lays them again
destroyed = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        destroyed += 1
tcl(f"global_route -end_incremental -congestion_report_file {reports}/congestion_eco.rpt")
step(f"global route of {destroyed} touched nets")

route_options = (f"-output_drc {reports}/eco_drc.rpt -or_seed $::env(ROUTE_SEED) "
                 f"-droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1")
tcl(f"detailed_route {route_options}")
drc_report = os.path.join(reports, "eco_drc.rpt")
if not os.path.exists(drc_report):
    raise SystemExit(f"the router wrote no {drc_report}")
violations = sum(1 for line in open(drc_report) if line.startswith("violation type"))
step(f"detailed route, {violations} violations left")
with open(os.path.join(back, "touched_nets.json"), "w") as handle:
    json.dump(sorted(touched), handle)

# Diodes and fill follow in a session of their own, because repair_antennas
# crashed here on a database whose cells this session had removed.
if tcl("design_is_routed") != "1":
    raise SystemExit("nets are left unrouted")
design.writeDb(os.path.join(back, "10_detail.odb"))
step("routed database before diodes and fill")

# Counts: new and moved cells, fill aside
moved = [name for name in moved if before[name][2] not in fill]
summary = {
    "cells_added": len(created),
    "logic_added": len(edits["added_cells"]),
    "flops_added": len(edits["new_flops"]),
    "repair_added": len(repaired),
    "spread_steps": spread_steps,
    "base_cells_restored": restored,
    "estimated_slack": repair_slack,
    "cells_moved": len(moved),
    "cells_removed": removed,
    "cell_limit": limit,
    "nets_rerouted": destroyed,
    "router_violations": violations,
    "scan": chain_report,
    "chains": {port: len(members) for port, members in chains.items()},
    "seconds": {label: round(seconds) for label, seconds in timings},
}
with open(os.path.join(reports, "eco_summary.json"), "w") as handle:
    json.dump(summary, handle, indent=1)
print(json.dumps({key: value for key, value in summary.items() if key not in ("scan",)}, indent=1))
changed = summary["cells_added"] + summary["cells_moved"]
print(f"cells added and moved: {changed}, {'over' if changed > limit else 'within'} the limit of {limit}")
