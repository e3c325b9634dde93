# Cell functions, netlists and bit-parallel simulation for locating a change
import json
import random
import re

# Liberty functions
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = [match.group(1) for match in TOKEN.finditer(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in tree[1:]))


def python_source(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m & ~{python_source(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(tree[1])} {operator} {python_source(tree[2])})"


class Library:
    """Standard cells by kind: logic with output functions, sequential, or physical only."""

    def __init__(self, path):
        text = open(path).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        self.cells = {}
        for index, match in enumerate(starts):
            cell_name = match.group(1)
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            functions = {}
            clocks = set()
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                if direction is None or direction.group(1) == "internal":
                    continue
                pin_name = pin_match.group(1)
                pins[pin_name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    functions[pin_name] = function.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clocks.add(pin_name)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", body))
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if sequential:
                kind = "sequential"
            elif not outputs:
                kind = "physical"
            else:
                kind = "logic"
            cell = {"kind": kind, "pins": pins, "clocks": clocks, "functions": {}}
            if kind == "logic":
                for pin in outputs:
                    tree = parse_function(functions[pin])
                    cell["functions"][pin] = tree
                cell["evaluate"] = {pin: eval(f"lambda v, m: {python_source(tree)}")
                                    for pin, tree in cell["functions"].items()}
                tree = cell["functions"][outputs[0]]
                cell["repeater"] = len(outputs) == 1 and tree[0] == "pin"
                cell["inverter"] = len(outputs) == 1 and tree[0] == "not" and tree[1][0] == "pin"
            self.cells[cell_name] = cell


# Yosys's own gates, as in a netlist before technology mapping
GENERIC = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "(A*B)", "$_OR_": "(A+B)", "$_XOR_": "(A^B)",
    "$_NAND_": "!(A*B)", "$_NOR_": "!(A+B)", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "(A*!B)",
    "$_ORNOT_": "(A+!B)", "$_MUX_": "((!S*A)+(S*B))", "$_NMUX_": "!((!S*A)+(S*B))",
    "$_AOI3_": "!((A*B)+C)", "$_OAI3_": "!((A+B)*C)", "$_AOI4_": "!((A*B)+(C*D))", "$_OAI4_": "!((A+B)*(C+D))",
}


def add_generic(library):
    for name, text in GENERIC.items():
        tree = parse_function(text)
        pins = {pin: "input" for pin in sorted(function_pins(tree))}
        pins["Y"] = "output"
        library.cells[name] = {"kind": "logic", "pins": pins, "clocks": set(), "functions": {"Y": tree},
                               "evaluate": {"Y": eval(f"lambda v, m: {python_source(tree)}")},
                               "repeater": tree[0] == "pin",
                               "inverter": tree[0] == "not" and tree[1][0] == "pin"}


def generic_sequential(library, master, directions):
    """Flops and latches of Yosys, added to the library as they are met."""
    if master in library.cells:
        return
    pins = {pin: direction for pin, direction in directions.items()}
    clocks = {pin for pin in pins if pin in ("C", "CLK")} if "DFF" in master else {pin for pin in pins if pin == "E"}
    library.cells[master] = {"kind": "sequential", "pins": pins, "clocks": clocks, "functions": {}}


# Names: a database escapes brackets, Yosys does not
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").replace("\\/", "/").lstrip("\\")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """Cells with pin-to-net maps, ports, drivers and loads."""

    def __init__(self, cells, ports, library, masters):
        self.cells = cells          # name -> {"master", "pins": {pin: net}}
        self.ports = ports          # name -> (direction, net)
        self.library = library
        self.masters = masters      # macro name -> {pin: direction}
        self.index()

    def direction(self, master, pin):
        if master in self.library.cells:
            return self.library.cells[master]["pins"].get(pin)
        return self.masters.get(master, {}).get(pin)

    def kind(self, master):
        if master in self.library.cells:
            return self.library.cells[master]["kind"]
        return "macro"

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                direction = self.direction(cell["master"], pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in cell["pins"].items() if self.direction(cell["master"], pin) == "output"]

    def input_pins(self, name):
        cell = self.cells[name]
        return [(pin, net) for pin, net in cell["pins"].items() if self.direction(cell["master"], pin) == "input"]

    # Logic cells in an order where every input is computed first
    def logic_order(self):
        order = []
        state = {}
        for start in self.cells:
            if self.kind(self.cells[start]["master"]) != "logic" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise ValueError(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for pin, net in self.input_pins(name):
                    source = self.driver.get(net)
                    if source and source[0] != "port" and self.kind(self.cells[source[0]]["master"]) == "logic" \
                            and state.get(source[0]) != 2:
                        stack.append((source[0], False))
        return order


# Patterns come in blocks of 256, each with its own chance of a one per variable, so
# that conditions which need many inputs at one value are met in some blocks.
BIASES = (0.5, 0.5, 0.1, 0.9, 0.25, 0.75, 0.03, 0.97)


def variable_value(key, width, seed):
    if key[0] == "const":
        return (1 << width) - 1 if key[1] else 0
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for block in range(0, width, 256):
        size = min(256, width - block)
        bias = BIASES[(block // 256) % len(BIASES)]
        if bias == 0.5:
            bits = generator.getrandbits(size)
        else:
            bits = sum(1 << bit for bit in range(size) if generator.random() < bias)
        value |= bits << block
    return value


def simulate(netlist, variable_of, width, seed, order=None):
    """Values of every net, with sequential and macro outputs and input ports as free variables."""
    mask = (1 << width) - 1
    values = {"CONST0": 0, "CONST1": mask}
    for name, (direction, net) in netlist.ports.items():
        if direction == "input" and net is not None:
            values[net] = variable_value(("port", name), width, seed)
    for name, cell in netlist.cells.items():
        kind = netlist.kind(cell["master"])
        if kind in ("sequential", "macro"):
            for pin, net in cell["pins"].items():
                if netlist.direction(cell["master"], pin) == "output":
                    values[net] = variable_value(variable_of(name, pin), width, seed)
    for name in order if order is not None else netlist.logic_order():
        cell = netlist.cells[name]
        library_cell = netlist.library.cells[cell["master"]]
        inputs = {pin: values.get(net, 0) for pin, net in cell["pins"].items()
                  if library_cell["pins"].get(pin) == "input"}
        for pin in library_cell["pins"]:
            if library_cell["pins"][pin] != "input":
                continue
            inputs.setdefault(pin, 0)
        for pin, evaluate in library_cell["evaluate"].items():
            net = cell["pins"].get(pin)
            if net is not None:
                values[net] = evaluate(inputs, mask)
    return values


def read_database_json(path, library):
    data = json.load(open(path))
    cells = {name: {"master": cell["master"], "pins": cell["pins"], "x": cell["x"], "y": cell["y"],
                    "status": cell["status"]}
             for name, cell in data["cells"].items()}
    ports = {name: (port["direction"].lower(), port["net"]) for name, port in data["ports"].items()}
    masters = {name: {pin: direction.lower() for pin, direction in master["pins"].items()}
               for name, master in data["masters"].items() if name not in library.cells}
    return Netlist(cells, ports, library, masters), data


def read_yosys_json(path, library):
    data = json.load(open(path))
    top = [module for module in data["modules"].values() if "top" in module.get("attributes", {})]
    modules = data["modules"]
    if len(top) != 1:
        candidates = [name for name, module in modules.items() if module.get("cells")]
        top = [modules[candidates[0]]]
    module = top[0]

    # A name for every bit, from the netlist's own wire names where it has them
    names = {}
    for name, entry in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"

    def net(bit):
        if bit == "0":
            return "CONST0"
        if bit == "1":
            return "CONST1"
        if isinstance(bit, str):
            return None
        return f"n{bit}"

    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_name = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
            ports[port_name] = (port["direction"], net(bit))
    masters = {}
    cells = {}
    for name, cell in module["cells"].items():
        master = cell["type"]
        if master.startswith("$_") and master not in library.cells:
            generic_sequential(library, master, cell["port_directions"])
        definition = modules.get(master, {}).get("ports", {})
        pins = {}
        for port, bits in cell["connections"].items():
            width = len(definition.get(port, {}).get("bits", bits))
            for index, bit in enumerate(bits):
                pin = port if width == 1 else f"{port}[{index + definition.get(port, {}).get('offset', 0)}]"
                if net(bit) is not None:
                    pins[pin] = net(bit)
                if master not in library.cells:
                    masters.setdefault(master, {})[pin] = cell["port_directions"][port]
        cells[name] = {"master": master, "pins": pins}
    netlist = Netlist(cells, ports, library, masters)
    netlist.bit_names = {f"n{bit}": name for bit, name in names.items()}
    netlist.aliases = {}
    for name, entry in module["netnames"].items():
        if name.startswith("$") or entry.get("hide_name", 0):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                alias = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                netlist.aliases.setdefault(f"n{bit}", []).append(alias)
    return netlist


# Pins that can be swapped without changing the function
def symmetric_classes(library_cell):
    classes = {}
    for output, tree in library_cell["functions"].items():
        pins = sorted(function_pins(tree))
        evaluate = library_cell["evaluate"][output]
        width = 1 << len(pins)
        mask = (1 << width) - 1
        table = {pin: sum(1 << row for row in range(width) if row >> index & 1) for index, pin in enumerate(pins)}
        reference = evaluate(table, mask)
        groups = []
        for pin in pins:
            for group in groups:
                swapped = dict(table)
                swapped[pin], swapped[group[0]] = table[group[0]], table[pin]
                if evaluate(swapped, mask) == reference:
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        for number, group in enumerate(groups):
            for pin in group:
                classes[pin] = number
    return classes


def family(master):
    return re.sub(r"_\d+$", "", master)


def structure_hashes(netlist, variable_of, order):
    """A hash of each net's logic, blind to buffers, drive strength and swapped like pins."""
    library = netlist.library
    hashes = {"CONST0": hash(("const", 0)), "CONST1": hash(("const", 1))}
    classes = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "input" and net is not None:
            hashes[net] = hash(("port", name))
    for name, cell in netlist.cells.items():
        if netlist.kind(cell["master"]) in ("sequential", "macro"):
            for pin, net in cell["pins"].items():
                if netlist.direction(cell["master"], pin) == "output":
                    hashes[net] = hash(variable_of(name, pin))
    for name in order:
        cell = netlist.cells[name]
        library_cell = library.cells[cell["master"]]
        if cell["master"] not in classes:
            classes[cell["master"]] = symmetric_classes(library_cell)
        pin_classes = classes[cell["master"]]
        for output, tree in library_cell["functions"].items():
            net = cell["pins"].get(output)
            if net is None:
                continue
            if library_cell["repeater"]:
                hashes[net] = hashes.get(cell["pins"].get(tree[1]), 0)
                continue
            inputs = sorted((pin_classes.get(pin, pin), hashes.get(cell["pins"].get(pin), 0))
                            for pin in function_pins(tree))
            hashes[net] = hash((family(cell["master"]), output, tuple(inputs)))
    return hashes
