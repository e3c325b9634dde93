# Touched nets beside clock wires, routed again at twice the spacing
import bisect
import json
import os
import time

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
back = os.environ["BACK"]
reports = os.path.join(back, "reports")
started = time.time()
design.readDb(os.path.join(back, "10_detail.odb"))
block = design.getBlock()
db = design.getDb()
tcl = design.evalTclString
touched = json.load(open(os.path.join(back, "touched_nets.json")))
run_um = float(os.environ["ECO_SPACING_RUN"])


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal() for iterm in net.getITerms())


# Path segments of a net's wire, as (layer, x0, y0, x1, y1)
def wire_segments(net):
    wire = net.getWire()
    segments = []
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None and layer is not None and (point[0] == previous[0]) != (point[1] == previous[1]):
                segments.append((layer.getName(), previous[0], previous[1], point[0], point[1]))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if layer is not None:
                bottom = via.getBottomLayer()
                layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
    return segments


# Length in um of each touched signal net on the track next to a clock wire
pitches = {layer.getName(): layer.getPitch() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
clock_names = {net.getName() for net in block.getNets() if is_clock(net)}


def clock_neighbours():
    tracks = {}
    for name in clock_names:
        for layer, x0, y0, x1, y1 in wire_segments(block.findNet(name)):
            if y0 == y1:
                tracks.setdefault((layer, "h"), []).append((y0, min(x0, x1), max(x0, x1)))
            else:
                tracks.setdefault((layer, "v"), []).append((x0, min(y0, y1), max(y0, y1)))
    for segments in tracks.values():
        segments.sort()
    starts = {key: [segment[0] for segment in segments] for key, segments in tracks.items()}
    lengths = {}
    for name in touched:
        net = block.findNet(name)
        if net is None or net.getSigType() in ("POWER", "GROUND") or name in clock_names:
            continue
        length = 0
        for layer, x0, y0, x1, y1 in wire_segments(net):
            if y0 == y1:
                key, track, low, high = (layer, "h"), y0, min(x0, x1), max(x0, x1)
            else:
                key, track, low, high = (layer, "v"), x0, min(y0, y1), max(y0, y1)
            if key not in tracks:
                continue
            first = bisect.bisect_left(starts[key], track - 1.5 * pitches[layer])
            last = bisect.bisect_right(starts[key], track + 1.5 * pitches[layer])
            for other, begin, end in tracks[key][first:last]:
                if other != track:
                    length += max(0, min(high, end) - max(low, begin))
        if length:
            lengths[name] = length / block.getDbUnitsPerMicron()
    return lengths


beside = clock_neighbours()
spacing = {"run_um": run_um, "nets_beside_clocks": len(beside),
           "length_beside_clocks_um": round(sum(beside.values()), 1)}
print(f"{len(beside)} touched nets run {spacing['length_beside_clocks_um']} um beside clock wires", flush=True)

# The rule is given after global routing and taken off after detailed routing,
# because the global router stopped on it with GRT-0183 (heap underflow) in a
# crowded place, and later stages route globally again. A second
# detailed_route in the session that routed the change ignored the rule on run
# 28, so the nets are routed again in this session of their own.
spaced = sorted(name for name, length in beside.items() if length >= run_um)
if os.environ.get("ECO_ROUTE_SPACING") == "1" and spaced:
    tcl("source flow/common.tcl")
    tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
    tcl("routing_layers")
    tcl("create_ndr -name eco_spacing -spacing {*2}")
    rule = block.findNonDefaultRule("eco_spacing")
    for name in spaced:
        net = block.findNet(name)
        net.setNonDefaultRule(rule)
        odb.dbWire_destroy(net.getWire())
    print(f"{len(spaced)} touched nets to be routed again at twice the spacing", flush=True)
    drc_report = os.path.join(reports, "eco_drc.rpt")
    os.remove(drc_report)
    tcl(f"detailed_route -output_drc {drc_report} -or_seed $::env(ROUTE_SEED) "
        f"-droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1")
    if not os.path.exists(drc_report):
        raise SystemExit(f"the router wrote no {drc_report}")
    violations = sum(1 for line in open(drc_report) if line.startswith("violation type"))
    for name in spaced:
        block.findNet(name).setNonDefaultRule(None)
    if tcl("design_is_routed") != "1":
        raise SystemExit("nets are left unrouted")
    left = clock_neighbours()
    spacing.update({"nets_spaced": len(spaced), "router_violations": violations,
                    "nets_beside_clocks_after": len(left),
                    "length_beside_clocks_after_um": round(sum(left.values()), 1),
                    "seconds": round(time.time() - started)})
    print(f"detailed route, {violations} violations left; {len(left)} touched nets run "
          f"{spacing['length_beside_clocks_after_um']} um beside clock wires", flush=True)
    design.writeDb(os.path.join(back, "10_detail.odb"))
else:
    spacing["nets_spaced"] = 0

summary_path = os.path.join(reports, "eco_summary.json")
summary = json.load(open(summary_path))
summary["spacing"] = spacing
if "router_violations" in spacing:
    summary["router_violations"] = spacing["router_violations"]
with open(summary_path, "w") as handle:
    json.dump(summary, handle, indent=1)
print(json.dumps(spacing, indent=1))
