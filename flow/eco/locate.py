#!/usr/bin/env python3
"""Locate a functional change in a routed database and write the edits that make it."""
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

from netlist import (Library, Netlist, add_generic, escaped, plain, read_database_json, read_yosys_json,
                     simulate)

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--start", required=True, help="netlist of the start database, from dump_db.py")
parser.add_argument("--synth", required=True, help="Yosys JSON of the changed synthesis")
parser.add_argument("--generic-old", required=True, help="generic netlist of the start RTL")
parser.add_argument("--generic-new", required=True, help="generic netlist of the changed RTL")
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
parser.add_argument("--inserted-ports", nargs="*", default=["scan_out*"])
parser.add_argument("--prefix", required=True, help="names of new cells and nets")
parser.add_argument("--work", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--width", type=int, default=2048)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--conflicts", type=int, default=20000)
parser.add_argument("--max-fanout", type=int, default=8)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# Scan twins of the plain flops, as the floorplan swaps them
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
# Kit cells for Yosys's gates where a copy of the generic logic is needed
GENERIC_CELLS = {
    "$_NOT_": ("sg13g2_inv_1", {"A": "A"}, "Y"), "$_AND_": ("sg13g2_and2_1", {"A": "A", "B": "B"}, "X"),
    "$_OR_": ("sg13g2_or2_1", {"A": "A", "B": "B"}, "X"), "$_XOR_": ("sg13g2_xor2_1", {"A": "A", "B": "B"}, "X"),
    "$_XNOR_": ("sg13g2_xnor2_1", {"A": "A", "B": "B"}, "Y"), "$_NAND_": ("sg13g2_nand2_1", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_": ("sg13g2_nor2_1", {"A": "A", "B": "B"}, "Y"), "$_MUX_": ("sg13g2_mux2_1", {"A": "A0", "B": "A1", "S": "S"}, "X"),
    "$_ANDNOT_": ("sg13g2_nor2b_1", {"A": "B_N", "B": "A"}, "Y"), "$_ORNOT_": ("sg13g2_nand2b_1", {"A": "A_N", "B": "B"}, "Y"),
    "$_AOI3_": ("sg13g2_a21oi_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_OAI3_": ("sg13g2_o21ai_1", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_AOI4_": ("sg13g2_a22oi_1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}, "Y"),
}
COPY = re.compile(r"_copy\d+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
MASK = (1 << args.width) - 1

library = Library(args.liberty)
add_generic(library)
old, old_data = read_database_json(args.start, library)
new = read_yosys_json(args.synth, library)
gold = read_yosys_json(args.generic_old, library)
gnew = read_yosys_json(args.generic_new, library)


# Enables and synchronous resets of generic flops move into logic in front of D,
# as they are in the mapped netlist, whose flops have a clock, D and reset only.
def fold_enables(netlist):
    count = 0
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        master = cell["master"]
        match = re.fullmatch(r"\$_(DFFE|SDFF|SDFFE|SDFFCE)_([NP]+)([01]?)([NP]?)_", master)
        if match is None:
            continue
        kind, polarities, value, enable_polarity = match.groups()
        pins = cell["pins"]
        data = pins["D"]

        def gate(master, connections):
            nonlocal count
            count += 1
            output = f"fold{count}"
            netlist.cells[f"$fold{count}"] = {"master": master, "pins": {**connections, "Y": output}}
            return output

        def enabled(data):
            active = polarities[-1] if kind == "DFFE" and not value else enable_polarity
            if kind == "DFFE" and not value:
                active = polarities[1]
            selected = {"A": pins["Q"], "B": data} if active == "P" else {"A": data, "B": pins["Q"]}
            return gate("$_MUX_", {**selected, "S": pins["E"]})

        def reset(data):
            constant = "CONST1" if value == "1" else "CONST0"
            selected = {"A": data, "B": constant} if polarities[1] == "P" else {"A": constant, "B": data}
            return gate("$_MUX_", {**selected, "S": pins["R"]})

        if kind == "DFFE":
            data = enabled(data)
            removed = ["E"]
        elif kind == "SDFF":
            data = reset(data)
            removed = ["R"]
        elif kind == "SDFFE":
            data = reset(enabled(data))
            removed = ["R", "E"]
        else:
            data = enabled(reset(data))
            removed = ["R", "E"]
        for pin in removed:
            if not (kind == "DFFE" and pin == "R"):
                pins.pop(pin, None)
        pins["D"] = data
    netlist.index()
    return count


for generic in (gold, gnew):
    fold_enables(generic)
log(f"database {len(old.cells)} cells, synthesis {len(new.cells)}, generic {len(gold.cells)} and {len(gnew.cells)}")


def is_clock_gate(master):
    cell = library.cells.get(master)
    return cell is not None and cell["kind"] == "sequential" and "GCLK" in cell["pins"]


def is_logic(netlist, net):
    source = netlist.driver.get(net)
    return source is not None and source[0] != "port" and netlist.kind(netlist.cells[source[0]]["master"]) == "logic"


# Sequential cells and macros by their RTL name; copies of a clock gate answer to the gate
def base_name(netlist, name):
    text = plain(name)
    if is_clock_gate(netlist.cells[name]["master"]):
        text = COPY.sub("", text)
    return text


def state_cells(netlist):
    table = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(cell["master"]) in ("sequential", "macro"):
            table.setdefault(base_name(netlist, name), []).append(name)
    return table


old_state = state_cells(old)
new_state = state_cells(new)


# Generic flops take the name that synthesis gives them, from the names of their output
# A flop that synthesis removed because its input is constant and equal to its
# reset value stands for that constant.
def generic_names(generic, mapped, mapped_state):
    stripped = {SUFFIX.sub("", name): name for name in mapped_state}
    # Synthesis merges equal flops, and the one kept may carry the other's output name
    for name, cells in mapped_state.items():
        output = mapped.cells[cells[0]]["pins"].get("Q")
        if output is None:
            continue
        for alias in getattr(mapped, "aliases", {}).get(output, []) + [plain(output)]:
            stripped.setdefault(alias, name)
    names = {}
    for name, cell in generic.cells.items():
        if generic.kind(cell["master"]) != "sequential" or not cell["master"].startswith("$_"):
            continue
        output = cell["pins"].get("Q")
        for alias in sorted(generic.aliases.get(output, [])):
            if alias in stripped:
                names[name] = stripped[alias]
                break
    return names


gold_names = generic_names(gold, old, old_state)
gnew_names = generic_names(gnew, new, new_state)


def variables(netlist, renames=None):
    def variable(name, pin):
        if renames is not None and name in renames:
            if isinstance(renames[name], tuple):
                return renames[name]
            return ("out", renames[name], pin)
        return ("out", base_name(netlist, name), pin)
    return variable


old_variable = variables(old)
new_variable = variables(new)
gold_variable = variables(gold, gold_names)
gnew_variable = variables(gnew, gnew_names)


# Clock nets, from the clock ports through repeaters, inverters and clock gates
def clock_nets(netlist):
    nets = set()
    pending = [net for name, (direction, net) in netlist.ports.items() if name in args.clocks and net]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell_name, pin in netlist.loads.get(net, []):
            if cell_name == "port":
                continue
            master = netlist.cells[cell_name]["master"]
            library_cell = library.cells.get(master)
            if library_cell is None:
                continue
            if library_cell["kind"] == "logic" and (library_cell["repeater"] or library_cell["inverter"]):
                pending += netlist.output_nets(cell_name)
            elif is_clock_gate(master) and pin in library_cell["clocks"]:
                pending += netlist.output_nets(cell_name)
    return nets


old_clock_nets = clock_nets(old)
new_clock_nets = clock_nets(new)


def clock_source(netlist, net):
    inverted = False
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1], inverted)
        cell = netlist.cells[source[0]]
        if is_clock_gate(cell["master"]):
            return ("gate", base_name(netlist, source[0]), inverted)
        library_cell = library.cells.get(cell["master"])
        if library_cell is None or library_cell["kind"] != "logic":
            return None
        inverted ^= library_cell["inverter"]
        inputs = netlist.input_pins(source[0])
        if len(inputs) != 1:
            return None
        net = inputs[0][1]


# Compare points: data inputs of sequential cells and macros, and output ports
def compare_points(netlist, clocks):
    points = {}
    for name, cell in netlist.cells.items():
        master = cell["master"]
        if netlist.kind(master) not in ("sequential", "macro"):
            continue
        clock_pins = library.cells[master]["clocks"] if master in library.cells else set()
        for pin, net in netlist.input_pins(name):
            if pin in clock_pins or net in clocks:
                continue
            points.setdefault(("pin", base_name(netlist, name), pin), []).append((name, pin))
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted_ports):
            points[("port", name)] = [("port", name)]
    return points


def point_net(netlist, sink):
    cell_name, pin = sink
    if cell_name == "port":
        return netlist.ports[pin][1]
    return netlist.cells[cell_name]["pins"].get(pin)


old_points = compare_points(old, old_clock_nets)
new_points = compare_points(new, new_clock_nets)

old_values = simulate(old, old_variable, args.width, args.seed)
new_values = simulate(new, new_variable, args.width, args.seed)


# Flops left unnamed that hold a constant, also through a chain of them
def settle(generic, names):
    variable = variables(generic, names)
    for round_number in range(16):
        values = simulate(generic, variable, args.width, args.seed)
        found = False
        candidates = []
        for name, cell in generic.cells.items():
            if name in names or generic.kind(cell["master"]) != "sequential" or not cell["master"].startswith("$_"):
                continue
            data = values.get(cell["pins"].get("D"), None)
            reset = re.match(r"\$_(?:S?DFFE?)_[NP]+([01])?", cell["master"])
            if data in (0, MASK):
                value = int(data == MASK)
                if reset is None or reset.group(1) in (None, str(value)):
                    candidates.append((name, value))
        # Simulation only proposes a constant; the proof decides
        proved = Miter().prove([((generic, variable, generic.cells[name]["pins"]["D"]),
                                 (generic, variable, "CONST1" if value else "CONST0"), False)
                                for name, value in candidates], "constant")
        for index in proved:
            name, value = candidates[index]
            names[name] = ("const", value)
            found = True
        if not found:
            return values
    return values


log("simulated the database and the synthesis")

# Sequential cells and macros that were added or removed, and kept ones that changed
added_state = sorted(set(new_state) - set(old_state))
removed_state = sorted(set(old_state) - set(new_state))
problems = []
for name in sorted(set(new_state) & set(old_state)):
    new_cell = new.cells[new_state[name][0]]
    master = new_cell["master"]
    allowed = {master, SCAN_TWINS.get(master, master)}
    allowed |= {re.sub(r"_1$", "_2", item) for item in allowed}
    for cell_name in old_state[name]:
        if old.cells[cell_name]["master"] not in allowed:
            problems.append(f"{name}: {old.cells[cell_name]['master']} in the database, {master} in the synthesis")
    clock_pins = library.cells[master]["clocks"] if master in library.cells else set()
    for pin, net in new_cell["pins"].items():
        if new.direction(master, pin) != "input" or (pin not in clock_pins and net not in new_clock_nets):
            continue
        wanted = clock_source(new, net)
        for cell_name in old_state[name]:
            old_net = old.cells[cell_name]["pins"].get(pin)
            found = clock_source(old, old_net) if old_net else None
            if found != wanted:
                problems.append(f"{name}/{pin}: clock {found} in the database, {wanted} in the synthesis")
if problems:
    print("\n".join(problems))
    sys.exit("the change moves registers between masters or clocks, which these scripts do not patch")


# Proofs with ABC: pairs of nets from two netlists are equal or complementary
class Miter:
    def __init__(self):
        self.definitions = {}
        self.dependencies = {}
        self.names = {}
        self.inputs = {}
        self.count = 0

    def fresh(self, line, dependencies):
        self.count += 1
        name = f"t{self.count}"
        self.definitions[name] = line.replace("@", name)
        self.dependencies[name] = dependencies
        return name

    def variable(self, key):
        if key[0] == "const":
            return self.constant(key[1])
        if key not in self.inputs:
            self.inputs[key] = f"v{len(self.inputs)}"
        return self.inputs[key]

    def constant(self, value):
        return self.fresh(".names @\n" + ("1\n" if value else ""), [])

    def net(self, netlist, variable_of, net):
        """BLIF name of a net, with its cone defined once."""
        side = id(netlist)
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if current in ("CONST0", "CONST1"):
                name = self.constant(current == "CONST1")
            elif source is None:
                name = self.constant(False)
            elif source[0] == "port":
                name = self.variable(("port", source[1]))
            elif netlist.kind(netlist.cells[source[0]]["master"]) != "logic":
                name = self.variable(variable_of(source[0], source[1]))
            else:
                inputs = netlist.input_pins(source[0])
                missing = [input_net for pin, input_net in inputs if (side, input_net) not in self.names]
                if missing:
                    stack += missing
                    continue
                tree = library.cells[netlist.cells[source[0]]["master"]]["functions"][source[1]]
                name = self.emit(tree, {pin: self.names[(side, input_net)] for pin, input_net in inputs})
            self.names[(side, current)] = name
            stack.pop()
        return self.names[(side, net)]

    def emit(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]] if tree[1] in pins else self.constant(False)
        if kind == "const":
            return self.constant(tree[1])
        children = [self.emit(child, pins) for child in tree[1:]]
        table = {"not": "0 1\n", "and": "11 1\n", "or": "1- 1\n-1 1\n", "xor": "10 1\n01 1\n"}[kind]
        return self.fresh(f".names {' '.join(children)} @\n{table}", children)

    def prove(self, pairs, label):
        """Indices of the pairs ((netlist, variables, net), (netlist, variables, net), complemented) proved."""
        if not pairs:
            return set()
        outputs = []
        miters = []
        roots = []
        for index, (first, second, complemented) in enumerate(pairs):
            a = self.net(*first)
            b = self.net(*second)
            table = "11 1\n00 1\n" if complemented else "10 1\n01 1\n"
            miters.append(f".names {a} {b} o{index}\n{table}")
            outputs.append(f"o{index}")
            roots += [a, b]
        needed = []
        seen = set()
        stack = list(roots)
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in self.definitions:
                needed.append(name)
                stack += self.dependencies[name]
        inputs = [name for name in self.inputs.values() if name in seen]
        label = re.sub(r"\W+", "_", label)
        source = os.path.join(args.work, f"{label}.blif")
        result = os.path.join(args.work, f"{label}_swept.blif")
        with open(source, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(inputs) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            for name in sorted(needed, key=lambda name: int(name[1:])):
                handle.write(self.definitions[name])
            handle.writelines(miters)
            handle.write(".end\n")
        command = f"read_blif {source}; strash; fraig -C {args.conflicts}; write_blif {result}"
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            print(run.stdout, run.stderr)
            sys.exit(f"ABC failed on {source}")
        proved = set()
        for match in re.finditer(r"^\.names (o\d+)\n((?:[ 01-]+\n)*)", open(result).read(), re.M):
            rows = [row for row in match.group(2).split("\n") if row.strip()]
            if all(row.strip() == "0" for row in rows):
                proved.add(int(match.group(1)[1:]))
        os.remove(result)

        # A few left over get a proof each, with no limit on effort
        left = [index for index in range(len(pairs)) if index not in proved]
        if len(left) <= 64:
            for index in left:
                command = (f"read_blif {source}; strash; cone -O {index}; iprove")
                run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
                if "UNSATISFIABLE" in run.stdout:
                    proved.add(index)
        os.remove(source)
        return proved


gold_values = settle(gold, gold_names)
gnew_values = settle(gnew, gnew_names)
log("simulated the generic netlists")

miter = Miter()
OLD = (old, old_variable)
NEW = (new, new_variable)
GOLD = (gold, gold_variable)
GNEW = (gnew, gnew_variable)

# Compare points of the synthesis against the database
kept = {}
new_only_points = []
changed = []
for key, sinks in new_points.items():
    if key not in old_points:
        new_only_points.append(key)
        continue
    new_net = point_net(new, sinks[0]) or "CONST0"
    old_nets = sorted({point_net(old, sink) or "CONST0" for sink in old_points[key]})
    if all(old_values.get(net, 0) == new_values.get(new_net, 0) for net in old_nets):
        kept[key] = (old_nets, new_net)
    else:
        changed.append(key)
log(f"{len(new_points)} compare points: {len(changed)} differ in simulation, {len(new_only_points)} new")
keys = sorted(kept)
pairs = [((*OLD, old_net), (*NEW, kept[key][1]), False) for key in keys for old_net in kept[key][0]]
owners = [key for key in keys for old_net in kept[key][0]]
proved = miter.prove(pairs, "points")
unproved = sorted({owners[index] for index in range(len(pairs)) if index not in proved})
log(f"ABC proves {len(keys) - len(unproved)} of {len(keys)} points equal")
changed = sorted(changed + unproved)


# Database nets by simulated value, in both polarities
def value_index(netlist, values, clocks):
    index = {}
    for net, value in values.items():
        if net in clocks or net in ("CONST0", "CONST1"):
            continue
        source = netlist.driver.get(net)
        if source is None:
            continue
        if source[0] != "port" and netlist.kind(netlist.cells[source[0]]["master"]) == "physical":
            continue
        index.setdefault(value, []).append(net)
    return index


old_index = value_index(old, old_values, old_clock_nets)
new_index = value_index(new, new_values, new_clock_nets)


def transitive_fanout(netlist, nets):
    reached = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell_name, pin in netlist.loads.get(net, []):
            if cell_name != "port" and netlist.kind(netlist.cells[cell_name]["master"]) == "logic":
                pending += netlist.output_nets(cell_name)
    return reached


# Named generic signals whose function changed
# A name that the changed RTL still has is compared with its old function. Names
# that are new have no old function and count as changed.
gold_by_name = {}
for net, names in gold.aliases.items():
    for name in names:
        gold_by_name[name] = net


def old_function_of(net):
    for name in gnew.aliases.get(net, []):
        if name in gold_by_name:
            return gold_by_name[name]
    return None


def generic_cone(netlist, nets, stop):
    """Nets in the fan-in of nets, not entering nets for which stop() holds."""
    reached = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        if stop(net) and net not in nets:
            continue
        if is_logic(netlist, net):
            pending += [input_net for pin, input_net in netlist.input_pins(netlist.driver[net][0])]
    return reached


gnew_points = compare_points(gnew, clock_nets(gnew))
changed_generic_points = {}
generic_cell = {value: name for name, value in gnew_names.items() if isinstance(value, str)}
for key in changed + new_only_points:
    if key[0] == "pin":
        cell = generic_cell.get(key[1], key[1])
        sinks = gnew_points.get(("pin", cell, key[2]))
    else:
        sinks = gnew_points.get(key)
    if sinks:
        changed_generic_points[key] = point_net(gnew, sinks[0]) or "CONST0"
missing_generic = [key for key in changed + new_only_points if key not in changed_generic_points]
log(f"{len(changed_generic_points)} changed points found in the generic netlist, {len(missing_generic)} not")

region = generic_cone(gnew, set(changed_generic_points.values()), lambda net: False)
named = [net for net in region if net in gnew.aliases and is_logic(gnew, net)]
name_pairs = []
for net in named:
    old_net = old_function_of(net)
    if old_net is not None and gold_values.get(old_net, 0) == gnew_values.get(net, 0):
        name_pairs.append((net, old_net))
proved = miter.prove([((*GNEW, net), (*GOLD, old_net), False) for net, old_net in name_pairs], "names")
unchanged_names = {name_pairs[index][0] for index in proved}
changed_names = {net for net in named if net not in unchanged_names}
log(f"{len(named)} named signals in the changed cones, {len(changed_names)} changed")


# Leaves of a net's own logic: the nearest named signals upstream
def local_leaves(net):
    leaves = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current != net and (current in gnew.aliases or not is_logic(gnew, current)):
            leaves.add(current)
            continue
        if is_logic(gnew, current):
            pending += [input_net for pin, input_net in gnew.input_pins(gnew.driver[current][0])]
    return leaves


# Database nets with the old function of a changed signal
def database_twins(generic_nets, netlist_side, values, label):
    pairs = []
    for net in generic_nets:
        value = values.get(net, 0)
        # A register or port output also feeds logic that keeps its function, so it is never cut
        for old_net in [old_net for old_net in old_index.get(value, []) if is_logic(old, old_net)][:8]:
            pairs.append((net, old_net, False))
        for old_net in [old_net for old_net in old_index.get(MASK ^ value, []) if is_logic(old, old_net)][:8]:
            pairs.append((net, old_net, True))
    result = miter.prove([((*netlist_side, net), (*OLD, old_net), complemented)
                          for net, old_net, complemented in pairs], label)
    twins = {}
    for index in result:
        net, old_net, complemented = pairs[index]
        twins.setdefault(net, []).append((old_net, complemented))
    return twins


# Cut points: changed signals, as near the change as the database has their old
# function, so that the database's own logic after them carries the change on
old_of = {net: old_function_of(net) for net in changed_names}
twins_old = database_twins({old_of[net] for net in changed_names if old_of[net] is not None}, GOLD,
                           gold_values, "twins")


def twins_of(net):
    return twins_old.get(old_of.get(net), [])


consumers = {}
for net in changed_names | set(changed_generic_points.values()):
    for leaf in local_leaves(net):
        consumers.setdefault(leaf, set()).add(net)
frontier = sorted((net for net in changed_names if not (local_leaves(net) & changed_names)), key=str)
first_cuts = []
visited = set()
pending = list(frontier)
while pending:
    net = pending.pop(0)
    if net in visited:
        continue
    visited.add(net)
    if twins_of(net):
        first_cuts.append(net)
        continue
    pending += sorted((consumer for consumer in consumers.get(net, ()) if consumer in changed_names), key=str)
sink_points = {key for key, point in changed_generic_points.items()
               if point not in changed_names and not (local_leaves(point) & changed_names)}
sink_points |= set(missing_generic)
for net in frontier[:40]:
    print(f"  change starts at {gnew.aliases[net][0]}")
log(f"{len(frontier)} signals start the change, {len(first_cuts)} cut points first, "
    f"{len(sink_points)} points changed in their own logic")

# Database nets whose function may change are never reused for new logic
tainted = transitive_fanout(old, {old_net for net in changed_names for old_net, complemented in twins_of(net)})

# Edits
added_cells = {}
added_nets = []
reconnects = []


names_used = [0, 0]


def new_net_name():
    names_used[0] += 1
    name = f"{args.prefix}_net{names_used[0]}"
    added_nets.append(name)
    return name


def add_cell(master, pins):
    names_used[1] += 1
    name = f"{args.prefix}_cell{names_used[1]}"
    added_cells[name] = {"master": master, "pins": pins}
    return name


# Logic of the synthesis, rebuilt from database nets of the same function
equal = {}
searched = set()


def sweep_new(nets, label):
    """Database nets proved equal to synthesis nets, searched back from nets."""
    frontier = set(nets)
    round_number = 0
    while frontier:
        round_number += 1
        pairs = []
        expand = set()
        for net in frontier:
            if net in searched or net in ("CONST0", "CONST1") or net in fixed:
                continue
            searched.add(net)
            value = new_values.get(net, 0)
            found = [(old_net, False) for old_net in old_index.get(value, []) if old_net not in tainted][:8]
            found += [(old_net, True) for old_net in old_index.get(MASK ^ value, []) if old_net not in tainted][:8]
            if found:
                pairs += [(net, old_net, complemented) for old_net, complemented in found]
            else:
                expand.add(net)
        result = miter.prove([((*NEW, net), (*OLD, old_net), complemented) for net, old_net, complemented in pairs],
                             f"{label}{round_number}")
        for index in result:
            net, old_net, complemented = pairs[index]
            equal.setdefault(net, []).append((old_net, complemented))
        expand |= {net for net, old_net, complemented in pairs if net not in equal}
        frontier = set()
        for net in expand:
            if is_logic(new, net):
                frontier |= {input_net for pin, input_net in new.input_pins(new.driver[net][0])}


fixed = {}
realized = {}


def realize_new(net):
    """A database net with the function of a net of the synthesis."""
    if net in realized:
        return realized[net]
    if net in fixed:
        return fixed[net]
    if net in ("CONST0", "CONST1"):
        output = new_net_name()
        if net == "CONST1":
            add_cell("sg13g2_tiehi", {"L_HI": output})
        else:
            add_cell("sg13g2_tielo", {"L_LO": output})
        return output
    if net not in searched:
        sweep_new([net], "sweep")
    same = [old_net for old_net, complemented in equal.get(net, []) if not complemented]
    if same:
        # A twin behind a buffer or delay cell of another twin is left out: a
        # point rebuilt whole moves the loads of such a chain to its top, so
        # new logic that read the chain's end would close a loop through it.
        # Run 12's fix stage put delay cells in front of registers' inputs.
        roots = [old_net for old_net in same if not behind_repeater(old_net, set(same))] or same
        realized[net] = min(roots, key=lambda old_net: (len(old.loads.get(old_net, [])), old_net))
        return realized[net]
    opposite = [old_net for old_net, complemented in equal.get(net, []) if complemented]
    if not is_logic(new, net):
        if opposite:
            output = new_net_name()
            add_cell("sg13g2_inv_1", {"A": opposite[0], "Y": output})
            realized[net] = output
            return output
        sys.exit(f"no way to build net {new.bit_names.get(net, net)} of the synthesis")
    source = new.driver[net]
    cell = new.cells[source[0]]
    library_cell = library.cells[cell["master"]]
    inputs = new.input_pins(source[0])
    if library_cell["repeater"]:
        realized[net] = realize_new(inputs[0][1])
        return realized[net]
    if opposite and not all(equal.get(input_net) for pin, input_net in inputs):
        output = new_net_name()
        add_cell("sg13g2_inv_1", {"A": opposite[0], "Y": output})
        realized[net] = output
        return output
    pins = {pin: realize_new(input_net) for pin, input_net in inputs}
    output = new_net_name()
    pins[source[1]] = output
    add_cell(cell["master"], pins)
    realized[net] = output
    return output


def behind_repeater(net, nets):
    """Whether the net is driven, through buffers or delay cells, from one of the nets."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = old.driver.get(net)
        if source is None or source[0] == "port":
            return False
        library_cell = library.cells.get(old.cells[source[0]]["master"])
        if library_cell is None or library_cell["kind"] != "logic" or not library_cell["repeater"]:
            return False
        net = old.input_pins(source[0])[0][1]
        if net in nets:
            return True
    return False


# Logic of the changed RTL: unchanged signals come from the database, the
# rest from the synthesis where it has the same function, or else gate by gate.
unchanged_twins = {}
generic_realized = {}


def realize_generic(net):
    if net in generic_realized:
        return generic_realized[net]
    if net in ("CONST0", "CONST1"):
        generic_realized[net] = realize_new(net)
        return generic_realized[net]
    source = gnew.driver.get(net)
    if source is None:
        generic_realized[net] = realize_new("CONST0")
        return generic_realized[net]
    # Ports, registers and macros: the same variables in the synthesis
    if not is_logic(gnew, net):
        key = ("port", source[1]) if source[0] == "port" else gnew_variable(*source)
        if key[0] == "const":
            generic_realized[net] = realize_new("CONST1" if key[1] else "CONST0")
            return generic_realized[net]
        if key not in variable_nets:
            # A register that synthesis dropped, because no output depends on it
            print(f"  {key[1]} is not in the synthesis and reads as 0")
            generic_realized[net] = realize_new("CONST0")
            return generic_realized[net]
        generic_realized[net] = realize_new(variable_nets[key])
        return generic_realized[net]
    # The synthesis net with this function, if it has one
    value = gnew_values.get(net, 0)
    matches = [new_net for new_net in new_index.get(value, [])][:4]
    if matches:
        proved = miter.prove([((*GNEW, net), (*NEW, new_net), False) for new_net in matches], "generic")
        if proved:
            generic_realized[net] = realize_new(matches[min(proved)])
            return generic_realized[net]
    cell = gnew.cells[source[0]]
    library_cell = library.cells[cell["master"]]
    inputs = gnew.input_pins(source[0])
    if library_cell["repeater"]:
        generic_realized[net] = realize_generic(inputs[0][1])
        return generic_realized[net]
    if cell["master"] not in GENERIC_CELLS:
        sys.exit(f"no kit cell for {cell['master']}")
    master, pin_map, output_pin = GENERIC_CELLS[cell["master"]]
    pins = {pin_map[pin]: realize_generic(input_net) for pin, input_net in inputs}
    output = new_net_name()
    pins[output_pin] = output
    add_cell(master, pins)
    generic_realized[net] = output
    return output


# Free variables of the synthesis by key, for generic nets that are ports or registers
variable_nets = {}
for name, (direction, net) in new.ports.items():
    if direction == "input" and net:
        variable_nets[("port", name)] = net
for name, cell in new.cells.items():
    if new.kind(cell["master"]) in ("sequential", "macro"):
        for pin, net in cell["pins"].items():
            if new.direction(cell["master"], pin) == "output":
                variable_nets[new_variable(name, pin)] = net

# New sequential cells first, so that logic can read their outputs
new_sequential = []
for name in added_state:
    for cell_name in new_state[name]:
        cell = new.cells[cell_name]
        outputs = {}
        for pin, net in cell["pins"].items():
            if new.direction(cell["master"], pin) == "output":
                outputs[pin] = new_net_name()
                fixed[net] = outputs[pin]
        new_sequential.append((cell_name, SCAN_TWINS.get(cell["master"], cell["master"]), outputs))

# Each cut's database nets get a new driver with the changed function
def rename_net(before, after):
    for cell in added_cells.values():
        for pin, net in cell["pins"].items():
            if net == before:
                cell["pins"][pin] = after
    for flop in new_flops:
        for pin, net in flop["pins"].items():
            if net == before:
                flop["pins"][pin] = after
    for table in (realized, generic_realized, fixed):
        for key, net in table.items():
            if net == before:
                table[key] = after
    for item in reconnects:
        if item["net"] == before:
            item["net"] = after
    added_nets.remove(before)


# Only the roots among a cut's database nets get the new driver
def root_twins(net):
    twins = twins_of(net)
    nets = {old_net for old_net, complemented in twins}
    return [(old_net, complemented) for old_net, complemented in twins
            if not any(old_net in transitive_fanout(old, [other]) - {other} for other in nets if other != old_net)]


cuts = {}
driven = set()


def apply_cut(net):
    target = realize_generic(net)
    twins = [twin for twin in root_twins(net) if twin[0] not in driven]
    cuts[net] = [old_net for old_net, complemented in twins]
    for old_net, complemented in twins:
        driven.add(old_net)
        driver = old.driver[old_net]
        reconnects.append({"cell": driver[0], "pin": driver[1], "net": None, "was": old_net})
        if complemented:
            add_cell("sg13g2_inv_1", {"A": target, "Y": old_net})
        elif target in added_nets and target not in {net for flop in new_flops for net in flop["pins"].values()}:
            rename_net(target, old_net)
            target = old_net
        else:
            add_cell("sg13g2_buf_2", {"A": target, "X": old_net})

    # Synthesis nets with the cut's new function may now use its database nets
    value = gnew_values.get(net, 0)
    matches = [(new_net, False) for new_net in new_index.get(value, [])][:8]
    matches += [(new_net, True) for new_net in new_index.get(MASK ^ value, [])][:8]
    result = miter.prove([((*GNEW, net), (*NEW, new_net), complemented) for new_net, complemented in matches], "cut")
    for index in result:
        new_net, complemented = matches[index]
        for old_net, twin_complemented in twins:
            equal.setdefault(new_net, []).append((old_net, complemented != twin_complemented))


# Loads are moved at the top of a buffer chain that serves only them, so hold
# and repair buffers in front of a register stay where they are.
def chain_top(sink):
    net = point_net(old, sink)
    while net is not None:
        loads = [load for load in old.loads.get(net, [])
                 if load[0] == "port" or old.kind(old.cells[load[0]]["master"]) != "physical"]
        source = old.driver.get(net)
        if len(loads) != 1 or source is None or source[0] == "port" or net in driven:
            break
        library_cell = library.cells.get(old.cells[source[0]]["master"])
        if library_cell is None or library_cell["kind"] != "logic" or not library_cell["repeater"]:
            break
        sink = (source[0], old.input_pins(source[0])[0][0])
        net = point_net(old, sink)
    return sink


rebuilt = set()


# Cells that a way of building a net would add, found by building it and undoing that
def trial(build):
    saved = (json.dumps(added_cells), list(added_nets), dict(realized), dict(generic_realized), dict(fixed),
             list(names_used), json.dumps(reconnects))
    count = len(added_cells)
    build()
    count = len(added_cells) - count
    added_cells.clear()
    added_cells.update(json.loads(saved[0]))
    added_nets[:] = saved[1]
    for table, old_table in ((realized, saved[2]), (generic_realized, saved[3]), (fixed, saved[4])):
        table.clear()
        table.update(old_table)
    names_used[:] = saved[5]
    reconnects[:] = json.loads(saved[6])
    return count


def build_point(key, whole=False):
    new_net = point_net(new, new_points[key][0]) or "CONST0"
    generic_net = changed_generic_points.get(key)
    # An X of the RTL may be either value, and synthesis picks one, so the generic
    # logic serves only where it computes what the synthesis does.
    if not whole and generic_net is not None and gnew_values.get(generic_net, 0) == new_values.get(new_net, 0) and \
            trial(lambda: realize_generic(generic_net)) < trial(lambda: realize_new(new_net)):
        return realize_generic(generic_net)
    return realize_new(new_net)


def rebuild_point(key, whole=False):
    rebuilt.add(key)
    flop = next((flop for flop in new_flops if base_name(new, flop["source"]) == key[1]), None)
    if flop is not None and key[0] == "pin":
        flop["pins"][key[2]] = build_point(key, whole)
        return
    if key not in old_points:
        return
    target = build_point(key, whole)
    for sink in old_points[key]:
        top = chain_top(sink)
        current = point_net(old, top)
        for item in reconnects:
            if item["cell"] == top[0] and item["pin"] == top[1]:
                current = item["net"]
        if current != target:
            reconnects.append({"cell": top[0], "pin": top[1], "net": target, "was": point_net(old, top)})


# The edited database netlist
removed = []
for name in removed_state:
    removed += old_state[name]


def edited_netlist(removed):
    cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in old.cells.items()
             if name not in removed}
    ports = dict(old.ports)
    for name, cell in added_cells.items():
        cells[name] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for flop in new_flops:
        cells[flop["name"]] = {"master": flop["master"], "pins": dict(flop["pins"])}
    for item in reconnects:
        if item["cell"] == "port":
            ports[item["pin"]] = (ports[item["pin"]][0], item["net"])
        elif item["cell"] in cells:
            if item["net"] is None:
                cells[item["cell"]]["pins"].pop(item["pin"], None)
            else:
                cells[item["cell"]]["pins"][item["pin"]] = item["net"]
    return Netlist(cells, ports, library, old.masters)


# Check: every compare point of the edited database against the synthesis, by simulation and proof
def check(edited, label):
    points = compare_points(edited, old_clock_nets)
    variable = variables(edited)
    values = simulate(edited, variable, args.width, args.seed)
    missing = [key for key in new_points if key not in points]
    differ = set()
    pairs = []
    owners = []
    for key, sinks in new_points.items():
        new_net = point_net(new, sinks[0]) or "CONST0"
        for sink in points.get(key, []):
            net = point_net(edited, sink) or "CONST0"
            if values.get(net, 0) != new_values.get(new_net, 0):
                differ.add(key)
            else:
                pairs.append(((edited, variable, net), (*NEW, new_net), False))
                owners.append(key)
    proved = Miter().prove(pairs, label)
    differ |= {owners[index] for index in range(len(pairs)) if index not in proved}
    log(f"{label}: {len(differ)} compare points differ from the synthesis, {len(missing)} missing")
    return sorted(differ), missing


# New sequential cells, with their inputs built once the cuts are in
new_flops = []
for cell_name, master, outputs in new_sequential:
    new_flops.append({"name": escaped(cell_name), "master": master, "pins": dict(outputs), "clock": None,
                      "source": cell_name})

for net in first_cuts:
    apply_cut(net)
for key in sorted(sink_points):
    rebuild_point(key)
for flop in new_flops:
    cell = new.cells[flop["source"]]
    library_cell = library.cells[cell["master"]]
    for pin, net in cell["pins"].items():
        if new.direction(cell["master"], pin) != "input":
            continue
        if pin in library_cell["clocks"] or net in new_clock_nets:
            source = clock_source(new, net)
            flop["clock"] = {"pin": pin, "kind": source[0], "name": source[1]}
            continue
        flop["pins"][pin] = build_point(("pin", base_name(new, flop["source"]), pin))
differ, missing = check(edited_netlist(set(removed)), "first cuts")
# More cuts, a step further from the change each round, in the changed logic
# before the points still wrong
depth = {net: 0 for net in frontier}
pending = list(frontier)
while pending:
    net = pending.pop(0)
    for consumer in consumers.get(net, ()):
        if consumer in changed_names and consumer not in depth:
            depth[consumer] = depth[net] + 1
            pending.append(consumer)
for step_number in range(1, max(depth.values(), default=0) + 1):
    if not differ:
        break
    cone = generic_cone(gnew, {changed_generic_points[key] for key in differ if key in changed_generic_points},
                        lambda net: False)
    more = sorted((net for net in cone & changed_names
                   if net not in cuts and depth.get(net) == step_number and twins_of(net)), key=str)
    if not more:
        continue
    for net in more:
        apply_cut(net)
    differ, missing = check(edited_netlist(set(removed)), f"{len(more)} cuts {step_number} steps from the change")

# Points still wrong are rebuilt whole
if differ:
    for key in differ:
        rebuild_point(key, whole=True)
    differ, missing = check(edited_netlist(set(removed)), f"{len(differ)} points rebuilt whole")


# Dead cells: logic whose outputs reach nothing, and the diodes on their nets
def real_loads(netlist, net):
    return [load for load in netlist.loads.get(net, [])
            if load[0] == "port" or netlist.kind(netlist.cells[load[0]]["master"]) != "physical"]


edited = edited_netlist(set(removed))
pending = [item["was"] for item in reconnects if item["was"]]
for name in removed:
    pending += [net for pin, net in old.input_pins(name)]
dead = set(removed)
for item in reconnects:
    if item["net"] is None and item["cell"] not in dead and edited.kind(edited.cells[item["cell"]]["master"]) == "logic":
        if not any(real_loads(edited, output) for output in edited.output_nets(item["cell"])):
            dead.add(item["cell"])
            removed.append(item["cell"])
            for pin, input_net in edited.input_pins(item["cell"]):
                edited.loads[input_net] = [load for load in edited.loads.get(input_net, []) if load[0] != item["cell"]]
                pending.append(input_net)
while pending:
    net = pending.pop()
    if net is None or net in old_clock_nets or real_loads(edited, net):
        continue
    source = edited.driver.get(net)
    if source is None or source[0] == "port" or source[0] in dead or source[0] in added_cells:
        continue
    if edited.kind(edited.cells[source[0]]["master"]) != "logic":
        continue
    if any(real_loads(edited, output) for output in edited.output_nets(source[0])):
        continue
    dead.add(source[0])
    removed.append(source[0])
    for pin, input_net in edited.input_pins(source[0]):
        edited.loads[input_net] = [load for load in edited.loads.get(input_net, []) if load[0] != source[0]]
        pending.append(input_net)
diodes = []
for name in removed:
    for net in old.output_nets(name):
        if net in driven:
            continue
        for load_name, pin in old.loads.get(net, []):
            if load_name != "port" and old.kind(old.cells[load_name]["master"]) == "physical":
                diodes.append(load_name)
removed_set = set(removed) | set(diodes)
edited = edited_netlist(removed_set)

# Fanout: a net over the limit hands the new loads, and old ones as needed, to a buffer
for net in sorted({net for cell in added_cells.values() for net in cell["pins"].values()} |
                  {item["net"] for item in reconnects if item["net"]}):
    sinks = real_loads(edited, net)
    if len(sinks) <= args.max_fanout:
        continue
    fresh = [sink for sink in sinks if sink[0] in added_cells or any(sink[0] == flop["name"] for flop in new_flops)
             or any(item["cell"] == sink[0] and item["pin"] == sink[1] and item["net"] == net for item in reconnects)]
    others = [sink for sink in sinks if sink not in fresh]
    moving = fresh + others[:max(0, len(sinks) - args.max_fanout + 1 - len(fresh))]
    while moving:
        group = moving[:args.max_fanout]
        moving = moving[args.max_fanout:]
        output = new_net_name()
        add_cell("sg13g2_buf_2", {"A": net, "X": output})
        for sink in group:
            if sink[0] in added_cells:
                added_cells[sink[0]]["pins"][sink[1]] = output
                continue
            flop = next((flop for flop in new_flops if flop["name"] == sink[0]), None)
            if flop is not None:
                flop["pins"][sink[1]] = output
                continue
            item = next((item for item in reconnects if item["cell"] == sink[0] and item["pin"] == sink[1]
                         and item["net"] == net), None)
            if item is not None:
                item["net"] = output
            else:
                reconnects.append({"cell": sink[0], "pin": sink[1], "net": output, "was": net})
edited = edited_netlist(removed_set)
differ, missing = check(edited, "final")

edits = {
    "prefix": args.prefix,
    "added_cells": [{"name": name, **cell} for name, cell in added_cells.items()],
    "added_nets": added_nets,
    "new_flops": [{key: value for key, value in flop.items() if key != "source"} for flop in new_flops],
    "reconnects": reconnects,
    "removed_cells": sorted(set(removed)),
    "removed_diodes": sorted(set(diodes)),
    "removed_state": removed_state,
    "changed_points": [list(key) for key in changed],
    "new_points": [list(key) for key in new_only_points],
    "cut_points": {gnew.aliases.get(net, [net])[0]: twins for net, twins in cuts.items()},
    "rebuilt_points": [list(key) for key in sorted(rebuilt)],
    "differ": [list(key) for key in differ + missing],
}
with open(args.edits, "w") as handle:
    json.dump(edits, handle, indent=1)

print(f"changed compare points: {len(changed)}, new: {len(new_only_points)}")
cut_names = sorted(edits["cut_points"])
print(f"cut points: {len(cut_names)}: {', '.join(cut_names[:40])}{' ...' if len(cut_names) > 40 else ''}")
print(f"points rebuilt whole: {len(rebuilt)}")
print(f"new sequential cells: {len(new_flops)}, removed: {len(removed_state)}")
print(f"cells added: {len(added_cells) + len(new_flops)} ({len(added_cells)} logic, {len(new_flops)} sequential)")
print(f"cells removed: {len(set(removed))} and {len(set(diodes))} antenna diodes")
print(f"pins reconnected: {len(reconnects)}")
if differ or missing:
    sys.exit(f"the edits leave {len(differ) + len(missing)} compare points unlike the synthesis")
