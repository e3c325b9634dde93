# Cells of a database by kind, and the clock-gate copies with their enable trees
# Run with openroad -python, the database as argument or in CELL_KINDS_ODB.

import argparse
import os
import re
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"cell_kinds: {message}", file=sys.stderr)
    sys.exit(1)


# Kinds, first match wins
# Each rule names the master type, the master or the instance name.
KINDS = [
    ("SRAM macros", {"type": r"^BLOCK$"}),
    ("fill, tap and decap", {"type": r"^CORE_SPACER$|^CORE_WELLTAP$"}),
    ("fill, tap and decap", {"master": r"^sg13g2_(fill|decap|tap)"}),
    ("antenna diodes", {"master": r"^sg13g2_antenna"}),
    ("ties", {"master": r"^sg13g2_tie(hi|lo)$"}),
    ("flops, scan", {"master": r"^sg13g2_sdf"}),
    ("flops, plain", {"master": r"^sg13g2_df"}),
    ("latches", {"master": r"^sg13g2_dl[hl]"}),
    ("clock-gate copies", {"master": r"^sg13g2_s?lgcp", "name": r"_copy\d+$"}),
    ("clock gates", {"master": r"^sg13g2_s?lgcp"}),
    ("clock buffers and inverters", {"name": r"^(clkbuf_|clkload\d|macro_clock_delay_)"}),
    ("hold cells", {"name": r"^hold\d+$"}),
    ("hold cells, routed-database fix", {"name": r"^fix_hold_\d+$"}),
    ("SRAM input buffers, routed-database fix", {"name": r"^fix_slew_\d+$"}),
    ("port buffers", {"name": r"^(input|output)\d+$|^scan_(in|out)_\d+_buffer$"}),
    ("SRAM read buffers", {"name": r"^read_buffer_\d+$"}),
    ("repair buffers",
     {"name": r"^(place|rebuffer|fanout|split|wire|max_cap|max_length|load_slew)\d+$"}),
    ("logic", {"name": r"^_\d+_$"}),
]
TREE_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
COPY = re.compile(r"_copy\d+$")


def plain(name):
    return name.replace("\\", "")


def kind_of(instance):
    master = instance.getMaster()
    fields = {"type": master.getType(), "master": master.getName(), "name": plain(instance.getName())}
    for kind, rule in KINDS:
        if all(re.search(pattern, fields[key]) for key, pattern in rule.items()):
            return kind
    return None


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def tree_buffer(instance):
    """A repair buffer or inverter that the tools put on a net."""
    name = plain(instance.getName())
    return TREE_BUFFER.match(instance.getMaster().getName()) and not re.search(r"[.$]", name)


def tree_source(net):
    """The net at the root of a buffer tree, and the name of what drives it."""
    for _ in range(256):
        iterm = driver(net)
        if iterm is None:
            bterms = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return net, (f"port {bterms[0]}" if bterms else "undriven")
        instance = iterm.getInst()
        if not tree_buffer(instance):
            return net, plain(instance.getName())
        inputs = [term for term in instance.getITerms() if term.isInputSignal() and term.getNet()]
        if len(inputs) != 1:
            fail(f"tree buffer {plain(instance.getName())} has {len(inputs)} connected inputs")
        net = inputs[0].getNet()
    fail(f"buffer chain too deep behind {plain(net.getName())}")


def tree(root):
    """Buffers, nets and loads of the buffer tree below a net."""
    buffers = []
    nets = []
    loads = []
    todo = [root]
    while todo:
        net = todo.pop()
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            if tree_buffer(instance):
                buffers.append(instance)
                for term in instance.getITerms():
                    if term.isOutputSignal() and term.getNet():
                        todo.append(term.getNet())
            elif instance.getMaster().getType() != "CORE_ANTENNACELL":
                loads.append(iterm)
    return buffers, nets, loads


def wire_um(nets, dbu):
    total = 0
    for net in nets:
        wire = net.getWire()
        if wire:
            total += wire.getLength()
    return total / dbu


def read_gate_slack(path):
    """Worst setup slack and failing count per gate, from the GATE endpoints of sta.tsv."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    worst = {}
    failing = defaultdict(int)
    seen = False
    for number, line in enumerate(open(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed slack line {line.strip()[:80]!r}")
        seen = True
        try:
            slack = float(fields[4])
        except ValueError:
            slack = None
        if slack is None:
            fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
        if (fields[1], fields[2]) != ("max", "setup") or not fields[5].endswith("/GATE"):
            continue
        base = COPY.sub("", fields[5].rsplit("/", 1)[0])
        worst[base] = min(slack, worst.get(base, slack))
        if slack < 0:
            failing[base] += 1
    if not seen:
        fail(f"{path}: no slack lines")
    return worst, failing


def main():
    parser = argparse.ArgumentParser(description="Cells by kind and clock-gate copies")
    parser.add_argument("database", nargs="?", default=os.environ.get("CELL_KINDS_ODB"))
    parser.add_argument("--slack", help="sign-off sta.tsv of the slow corner, for the gate enables")
    arguments = parser.parse_args()
    if not arguments.database:
        fail("name the database as argument or in CELL_KINDS_ODB")
    if not os.path.isfile(arguments.database):
        fail(f"missing database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{arguments.database} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Cells by kind
    counts = defaultdict(int)
    areas = defaultdict(float)
    unknown = []
    instances = block.getInsts()
    for instance in instances:
        kind = kind_of(instance)
        if kind is None:
            unknown.append(f"{plain(instance.getName())} ({instance.getMaster().getName()})")
            continue
        counts[kind] += 1
        areas[kind] += area_um2(instance.getMaster(), dbu)
    if unknown:
        fail(f"{len(unknown)} cells of no kind, such as {', '.join(unknown[:5])}")
    if sum(counts.values()) != len(instances):
        fail("the kinds do not add up to the cells of the block")

    order = list(dict.fromkeys(kind for kind, _ in KINDS))
    placed = sum(areas[kind] for kind in order if kind not in ("SRAM macros", "fill, tap and decap"))
    print("| Kind | Cells | Area (um2) | Share of cell area |")
    print("|---|---:|---:|---:|")
    for kind in order:
        share = "" if kind in ("SRAM macros", "fill, tap and decap") else f"{100 * areas[kind] / placed:.1f}%"
        print(f"| {kind} | {counts[kind]} | {areas[kind]:.0f} | {share} |")
    print(f"| all | {len(instances)} | {sum(areas.values()):.0f} | |")
    print()
    print(f"Standard cells without fill and diodes: "
          f"{len(instances) - counts['SRAM macros'] - counts['fill, tap and decap'] - counts['antenna diodes']}, "
          f"cell area without macros, fill and diodes {placed - areas['antenna diodes']:.0f} um2")

    # Clock gates and their copies
    groups = defaultdict(list)
    for instance in instances:
        if GATE_MASTER.match(instance.getMaster().getName()):
            groups[COPY.sub("", plain(instance.getName()))].append(instance)
    if not groups:
        print("\nno clock gates")
        return
    slack = read_gate_slack(arguments.slack) if arguments.slack else None

    print()
    header = "| Gate | Cells | Area (um2) | Enable source | GATE loads | Other loads | Buffers | Wire (um) |"
    rule = "|---|---:|---:|---|---:|---:|---:|---:|"
    if slack:
        header += " Worst GATE slack (ns) | Failing GATE pins |"
        rule += "---:|---:|"
    print(header)
    print(rule)
    totals = defaultdict(float)
    roots = {}
    for base, members in sorted(groups.items()):
        if not any(plain(member.getName()) == base for member in members):
            fail(f"copies of {base} without the gate itself")
        sources = set()
        for member in members:
            gate = member.findITerm("GATE")
            if gate is None or gate.getNet() is None:
                fail(f"{plain(member.getName())} has no enable")
            sources.add(tree_source(gate.getNet()))
        if len(sources) != 1:
            fail(f"the copies of {base} have {len(sources)} enable sources")
        (root, source), = sources
        buffers, nets, loads = tree(root)
        gate_loads = sum(1 for iterm in loads if iterm.getMTerm().getName() == "GATE"
                         and GATE_MASTER.match(iterm.getInst().getMaster().getName()))
        other_loads = len(loads) - gate_loads
        wire = wire_um(nets, dbu)
        area = sum(area_um2(member.getMaster(), dbu) for member in members)
        shared = " (shared)" if root.getId() in roots else ""
        roots[root.getId()] = base
        row = (f"| {base} | {len(members)} | {area:.0f} | {source}{shared} | {gate_loads} "
               f"| {other_loads} | {len(buffers)} | {wire:.0f} |")
        if slack:
            worst = slack[0].get(base)
            row += f" {'' if worst is None else f'{worst:.3f}'} | {slack[1].get(base, 0)} |"
        print(row)
        if not shared:
            totals["buffers"] += len(buffers)
            totals["buffer area"] += sum(area_um2(buffer.getMaster(), dbu) for buffer in buffers)
            totals["wire"] += wire
            totals["gate loads"] += gate_loads
            totals["failing"] += slack[1].get(base, 0) if slack else 0
        totals["cells"] += len(members)
        totals["area"] += area
    row = (f"| all {len(groups)} gates | {totals['cells']:.0f} | {totals['area']:.0f} | | "
           f"{totals['gate loads']:.0f} | | {totals['buffers']:.0f} | {totals['wire']:.0f} |")
    if slack:
        row += f" | {totals['failing']:.0f} |"
    print(row)
    print()
    print(f"Enable-tree buffers: {totals['buffers']:.0f} cells, {totals['buffer area']:.0f} um2")

    # Scan enable, which reaches every gate copy as well
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        fail("no scan_en port")
    buffers, nets, loads = tree(port.getNet())
    by_master = defaultdict(int)
    for iterm in loads:
        master = iterm.getInst().getMaster().getName()
        by_master["clock gates" if GATE_MASTER.match(master) else
                  "flops" if re.match(r"^sg13g2_sdf", master) else "other"] += 1
    print(f"scan_en tree: {len(buffers)} buffers, "
          f"{sum(area_um2(buffer.getMaster(), dbu) for buffer in buffers):.0f} um2, "
          f"{wire_um(nets, dbu):.0f} um of wire, loads: "
          + ", ".join(f"{count} {name}" for name, count in sorted(by_master.items())))


main()
