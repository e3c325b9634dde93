# Failing endpoints and electrical violations of a sign-off run, by class of start and end

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"timing_classes: {message}", file=sys.stderr)
    sys.exit(1)


# Classes of failing slack items, first match wins
# Start is the startpoint instance (or port), end the endpoint pin.
TIMING_CLASSES = [
    ("data_banks.g_bank*.register_a/b > response_queue.entry",
     "bank read registers through the check trees into the response queue",
     r"^data_banks\.g_bank\[\d+\]\.register_[ab]\[", r"^response_queue\.entry\["),
    ("data_banks.g_bank*.register_a/b > rsp_data, rsp_err",
     "bank read registers through the check trees into the response output register",
     r"^data_banks\.g_bank\[\d+\]\.register_[ab]\[", r"^rsp_(data\[\d+\]|err)\$"),
    ("data_banks.g_bank*.register_a/b > data_banks.merge_data_p8",
     "bank read registers into the partial-write merge",
     r"^data_banks\.g_bank\[\d+\]\.register_[ab]\[", r"^data_banks\.merge_data_p\d+\["),
    ("data_banks.g_bank*.register_a/b > writeback_buffer",
     "bank read registers into the writeback buffer",
     r"^data_banks\.g_bank\[\d+\]\.register_[ab]\[", r"^writeback_buffer\."),
    ("data_banks.*.u_data.u_macro > data_banks.g_bank*.register_a/b",
     "data macro read into the bank read registers",
     r"^data_banks\..*\.u_data\.u_macro$", r"^data_banks\.g_bank\[\d+\]\.register_[ab]\["),
    ("completion.stage_p* > response_queue.*.u_gate copies",
     "clock-gate enables of the response queue entries",
     r"^completion\.stage_p\d+\[", r"^response_queue\..*\.u_gate(_copy\d+)?/GATE$"),
    ("command_write_beat > data_banks.u_gate_write_data_p5 copies",
     "clock-gate enable of the bank write data",
     r"^command_write_beat\$", r"^data_banks\.u_gate_write_data_p\d+\.u_gate(_copy\d+)?/GATE$"),
    ("mem_fill_last > fill_buffer.*.u_gate copies",
     "clock-gate enables of the fill buffer beats, from the input port",
     r"^mem_fill_last$", r"^fill_buffer\..*\.u_gate(_copy\d+)?/GATE$"),
    ("completion.line_write_valid > writeback_buffer.*.u_gate copies",
     "clock-gate enables of the writeback buffer beats",
     r"^completion\.line_write_valid\$", r"^writeback_buffer\..*\.u_gate(_copy\d+)?/GATE$"),
    ("state_loop.* > state_loop.state_0/1.u_macro/B_*",
     "state loop into port B of the state macros",
     r"^state_loop\.", r"^state_loop\.state_\d\.u_macro/B_"),
    ("state_loop.bypass_* > address_compare.*_line",
     "state bypass into the registered line compares",
     r"^state_loop\.bypass_\d\$", r"^address_compare\.\w+_line\["),
    ("state_loop.bypass_* > state_loop.written_*",
     "state bypass into the bypass registers",
     r"^state_loop\.bypass_\d\$", r"^state_loop\.written_\d\["),
    ("command_write_strobe > data_banks.*.u_data.u_macro/A_WEN, A_REN, A_MEN",
     "pipeline registers into the data macro controls",
     r"^command_write_strobe\[", r"^data_banks\..*\.u_data\.u_macro/A_[WRM]EN$"),
    ("command_beat, command_line_entry > data_banks.*.u_check.u_macro/A_DIN",
     "pipeline registers into the check macro inputs",
     r"^command_(beat|line_entry)\$", r"^data_banks\..*\.u_check\.u_macro/A_DIN\["),
    ("fill_buffer.state > lookup.tag_macro*.u_macro/A_DIN",
     "fill buffer state into the tag macro inputs",
     r"^fill_buffer\.state\[", r"^lookup\.tag_macro\[\d+\]\..*\.u_macro/A_DIN\["),
    ("data_banks.stage_p* > data_banks.*.u_data.u_macro/A_BM",
     "pipeline registers into the data macro bit masks",
     r"^data_banks\.stage_p\d+", r"^data_banks\..*\.u_data\.u_macro/A_BM\["),
    ("fill_buffer.state > arbiter.data_p*",
     "fill buffer state into the arbiter",
     r"^fill_buffer\.state\[", r"^arbiter\.data_p\d+\["),
    ("lookup.read_registered > lookup.tag_match",
     "tag read registers into the tag compare",
     r"^lookup\.read_registered\[", r"^lookup\.tag_match\["),
]

# Classes of electrical violations, first match wins
# Pin is the reported pin and sink the most frequent named load of the net's
# combinational fan-out (registers, clock gates, macros and ports).
ELECTRICAL_CLASSES = [
    ("data_banks.*.u_data.u_macro/A_*", "data macro input slew",
     {"item": "slew", "pin": r"^data_banks\..*\.u_data\.u_macro/A_"}),
    ("data_banks.*.u_check.u_macro/A_*", "check macro input slew",
     {"item": "slew", "pin": r"^data_banks\..*\.u_check\.u_macro/A_"}),
    ("lookup.tag_macro*.u_macro/A_*", "tag macro input slew",
     {"item": "slew", "pin": r"^lookup\.tag_macro\[\d+\]\..*\.u_macro/A_"}),
    ("state_loop.state_0/1.u_macro/B_*", "state macro port B input slew",
     {"item": "slew", "pin": r"^state_loop\.state_\d\.u_macro/B_"}),
    ("data_banks.*.u_data.u_macro/A_DOUT", "data macro read-data load",
     {"pin": r"^data_banks\..*\.u_data\.u_macro/A_DOUT\["}),
    ("data_banks.*.u_check.u_macro/A_DOUT", "check macro read-data load",
     {"pin": r"^data_banks\..*\.u_check\.u_macro/A_DOUT\["}),
    ("lookup.tag_macro*.u_macro/A_DOUT", "tag macro read-data load",
     {"pin": r"^lookup\.tag_macro\[\d+\]\..*\.u_macro/A_DOUT\["}),
    ("state_loop.state_0/1.u_macro/A_DOUT", "state macro read-data load",
     {"pin": r"^state_loop\.state_\d\.u_macro/A_DOUT\["}),
    ("nets into snp_*, ahb_* ports", "west port registers and output buffers",
     {"sink": r"^port (snp|ahb)_"}),
    ("nets into req_*, wbk_*, rsp_* ports", "north port registers and output buffers",
     {"sink": r"^port (req|wbk|rsp)_"}),
    ("nets into mem_* ports", "south port registers and output buffers",
     {"sink": r"^port mem_"}),
    ("nets into *.u_gate copies", "clock-gate enable nets",
     {"sink": r"\.u_gate(_\w+)? copies$|\.u_gate$"}),
    ("nets into data_banks.*.u_data.u_macro", "bank write data and controls into the data macros",
     {"sink": r"^data_banks\..*\.u_data\.u_macro$"}),
    ("nets into data_banks.*.u_check.u_macro", "bank check bytes and controls into the check macros",
     {"sink": r"^data_banks\..*\.u_check\.u_macro$"}),
    ("nets into lookup.tag_macro*.u_macro", "tag write data and controls into the tag macros",
     {"sink": r"^lookup\.tag_macro\*\..*\.u_macro$"}),
    ("nets into state_loop.state_0/1.u_macro", "next state into the state macros",
     {"sink": r"^state_loop\.state_\d\.u_macro$"}),
    ("nets into response_queue.entry, rsp_data", "read data through the check trees into the response queue",
     {"sink": r"^(response_queue\.entry|rsp_data)\*$"}),
    ("nets into ahb_hrdata", "AHB read-data multiplexer",
     {"sink": r"^ahb_hrdata\*$"}),
    ("nets into command_*", "bank command registers",
     {"sink": r"^command_\w+\*?$"}),
    ("nets into data_banks.stage_p*", "bank pipeline registers",
     {"sink": r"^data_banks\.stage_p\d+\*$"}),
    ("nets into address_compare.*", "registered line compares",
     {"sink": r"^address_compare\."}),
    ("nets into miss_unit.*", "miss unit registers",
     {"sink": r"^miss_unit\."}),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
SCAN_PINS = {"SCD", "SCE"}
SEQUENTIAL_CELL = re.compile(r"^(sg13g2_(sdf|df|dl|slgcp|lgcp)|RM_IHPSG13_)")
NAMED = re.compile(r"[.$]")

CHECKS = {
    ("max", "setup"): "setup",
    ("max", "output setup"): "output_setup",
    ("max", "recovery"): "recovery",
    ("min", "hold"): "hold",
    ("min", "output hold"): "output_hold",
    ("min", "removal"): "removal",
}
FACT_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin",
              "nearest", "port", "reference", "register", "sink", "slack", "width", "worst"}
ELECTRICAL_ITEMS = {"slew": "max_slew.rpt", "capacitance": "max_capacitance.rpt",
                    "fanout": "max_fanout.rpt"}
UNITS = {"slew": " ns", "capacitance": " fF", "fanout": ""}


# Sign-off facts

def read_facts(path):
    """Worst slack per failing endpoint for each check, all pulse widths, and diodes per driver."""
    if not path.is_file():
        fail(f"missing report {path}")
    failing = defaultdict(dict)
    counted = defaultdict(set)
    diodes = defaultdict(int)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind not in FACT_KINDS:
            fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
        if kind == "slack":
            if len(fields) != 7 or (fields[1], fields[2]) not in CHECKS:
                fail(f"{path}:{number}: unparsed slack line {line.strip()[:80]!r}")
            check = CHECKS[(fields[1], fields[2])]
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            end, start = fields[5], fields[6]
            if not end or not start:
                fail(f"{path}:{number}: slack line without start or end")
            counted[check].add(end)
            if slack < 0 and (end not in failing[check] or slack < failing[check][end][0]):
                failing[check][end] = (slack, start)
        elif kind == "width":
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed width line {line.strip()[:80]!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: width {fields[1]!r} is not a number")
            counted["pulse_width"].add(fields[2])
            if slack < 0:
                end = fields[2]
                if end not in failing["pulse_width"] or slack < failing["pulse_width"][end][0]:
                    failing["pulse_width"][end] = (slack, "")
        elif kind == "diode":
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed diode line {line.strip()[:80]!r}")
            diodes[fields[1]] += 1
    if not counted:
        fail(f"{path}: no slack lines")
    return failing, counted, diodes


ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\((VIOLATED|MET)\)$")
TITLES = {"slew": "max slew", "capacitance": "max capacitance", "fanout": "max fanout"}


def read_limits(path, item):
    """Pins over the limit: the worst pin comes first, then the full listing when any is over."""
    if not path.is_file():
        fail(f"missing report {path}")
    sections = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or set(text) == {"-"} or text.startswith("Pin "):
            continue
        if text == TITLES[item]:
            sections.append([])
            continue
        found = ROW.match(text)
        if not found or not sections:
            fail(f"{path}:{number}: unparsed line {text[:80]!r}")
        pin, limit, value = found.group(1), float(found.group(2)), float(found.group(3))
        if (value > limit) != (found.group(5) == "VIOLATED"):
            fail(f"{path}:{number}: {pin} is marked {found.group(5)} at {value} against {limit}")
        sections[-1].append((pin, limit, value))
    if not sections or len(sections[0]) != 1 or len(sections) > 2:
        fail(f"{path}: expected the worst pin and then the full listing")
    worst = sections[0][0]
    if worst[2] <= worst[1]:
        if len(sections) != 1:
            fail(f"{path}: a listing follows a worst pin within its limit")
        return []
    if len(sections) != 2 or worst not in sections[1]:
        fail(f"{path}: the worst pin is missing from the full listing")
    return sections[1]


# Netlist

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|(\[\d+(?::\d+)?\])|([(){},.;=]))")


class Netlist:
    """Instances, drivers and loads of the flat sign-off netlist."""

    def __init__(self, path):
        if not path.is_file():
            fail(f"missing netlist {path}")
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.vectors = {}
        self.tokens = self.lex(path)
        self.at = 0
        self.parse(path)

    @staticmethod
    def lex(path):
        text = open(path).read()
        tokens = []
        at = 0
        while True:
            found = TOKEN.match(text, at)
            if not found:
                if text[at:].strip():
                    fail(f"{path}: unparsed netlist text {text[at:at + 60]!r}")
                return tokens
            at = found.end()
            escaped, name, number, select, punctuation = found.groups()
            if escaped or name:
                tokens.append(("name", escaped or name))
            elif number:
                tokens.append(("number", number))
            elif select:
                tokens.append(("select", select))
            else:
                tokens.append(("mark", punctuation))

    def take(self, kind=None, value=None):
        if self.at >= len(self.tokens):
            fail("netlist ends early")
        token = self.tokens[self.at]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"netlist: expected {value or kind}, found {token[1]!r}")
        self.at += 1
        return token[1]

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def signal(self):
        """Bits of one connection, most significant first."""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.signal())
                if self.take("mark") == "}":
                    return bits
        if self.tokens[self.at][0] == "number":
            self.take()
            return [None]
        name = self.take("name")
        if self.at < len(self.tokens) and self.tokens[self.at][0] == "select":
            return [name + self.take()]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        self.take("name", "module")
        self.top = self.take("name")
        while self.take() != ";":
            pass
        while True:
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                span = None
                if self.tokens[self.at][0] == "select":
                    high, low = self.take()[1:-1].split(":")
                    span = (int(high), int(low))
                while True:
                    name = self.take("name")
                    if span:
                        self.vectors[name] = span
                    if word != "wire":
                        bits = self.expand(name, span)
                        for bit in bits:
                            self.ports[bit] = word
                            if word == "input":
                                self.driver[bit] = ("port", bit)
                            else:
                                self.loads[bit].append(("port", bit))
                    if self.take("mark") == ";":
                        break
            elif word == "assign":
                target = self.signal()
                self.take("mark", "=")
                origin = self.signal()
                self.take("mark", ";")
                if len(target) != len(origin):
                    fail(f"{path}: assign of unequal widths")
                for left, right in zip(target, origin):
                    if right is not None:
                        self.loads[right].append(("assign", left))
                        self.driver.setdefault(left, ("assign", right))
            else:
                self.instance(word, path)

    @staticmethod
    def expand(name, span):
        if not span:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def instance(self, cell, path):
        name = self.take("name")
        self.cells[name] = cell
        self.take("mark", "(")
        while self.peek() != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            bits = self.signal() if self.peek() != ")" else []
            self.take("mark", ")")
            width = len(bits)
            for index, net in enumerate(bits):
                if net is None:
                    continue
                label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                self.pins[name][label] = net
                if pin in OUTPUT_PINS:
                    if net in self.driver and self.driver[net] != (name, label):
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, label)
                else:
                    self.loads[net].append((name, label))
            if self.peek() == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")

    def net_of(self, pin):
        if "/" not in pin:
            if pin not in self.ports:
                fail(f"pin {pin} is not in the netlist")
            return pin
        instance, name = pin.rsplit("/", 1)
        if instance not in self.pins or name not in self.pins[instance]:
            fail(f"pin {pin} is not in the netlist")
        return self.pins[instance][name]

    def buffer(self, instance):
        return instance not in ("port", "assign") and not NAMED.search(instance) \
            and BUFFER_CELL.match(self.cells[instance])

    def source(self, net):
        """Named driver of a net, behind repair buffers and inverters."""
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return f"undriven {net}"
            if instance == "port":
                return f"port {net}"
            if instance == "assign":
                net = pin
                continue
            if NAMED.search(instance):
                return instance
            if NAMED.search(net):
                return net
            if not self.buffer(instance):
                return f"logic {net}"
            net = self.pins[instance]["A"]
        fail(f"buffer chain too deep behind {net}")

    def sinks(self, net):
        """Named loads of a net through its combinational fan-out, by instance-name prefix.

        Scan inputs are left out, and ports come first.
        """
        found = defaultdict(int)
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    found[f"port {pin}"] += 1
                elif instance == "assign":
                    todo.append(pin)
                elif self.cells[instance] == "sg13g2_antennanp" or pin in SCAN_PINS:
                    continue
                elif NAMED.search(instance) or SEQUENTIAL_CELL.match(self.cells[instance]):
                    found[prefix(instance)] += 1
                else:
                    todo.extend(self.pins[instance][out] for out in OUTPUT_PINS
                                if out in self.pins[instance])
        return sorted(found, key=lambda name: (not name.startswith("port "), -found[name], name))


def prefix(instance):
    """Instance name with its indices and register suffix taken out."""
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"\[\d+\]", "*", name)
    return re.sub(r"_copy\d+$", " copies", name)


# Classes

def timing_class(start, end):
    instance = start.rsplit("/", 1)[0]
    for name, _, start_pattern, end_pattern in TIMING_CLASSES:
        if re.search(start_pattern, instance) and re.search(end_pattern, end):
            return name
    return None


def electrical_class(item, pin, sinks):
    for name, _, rule in ELECTRICAL_CLASSES:
        if "item" in rule and rule["item"] != item:
            continue
        if "pin" in rule and not re.search(rule["pin"], pin):
            continue
        if "sink" in rule and not (sinks and re.search(rule["sink"], sinks[0])):
            continue
        return name
    return None


def summary(members):
    slacks = [slack for slack, _ in members]
    return len(members), min(slacks), sum(slacks)


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints and electrical violations by class")
    parser.add_argument("run", type=Path, help="sign-off run folder (with report.json)")
    parser.add_argument("--others", type=int, default=10,
                        help="members of the 'other' rows to list")
    arguments = parser.parse_args()
    run = arguments.run

    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"missing report {report_path}")
    try:
        report = json.load(open(report_path))
        items = {(check, item["name"]): item for check in ("slack", "electrical")
                 for item in report["checks"][check]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no slack or electrical items ({error})")

    scenes = []
    for check, name in items:
        scene = tuple(name.split("/")[1:3])
        if check == "slack" and name.count("/") == 2 and scene not in scenes:
            scenes.append(scene)
    if not scenes:
        fail(f"{report_path}: no slack items by mode and corner")
    netlist = Netlist(run / "layout" / "final.v")

    timing_rows = []
    electrical = {}
    others = []
    for mode, corner in scenes:
        folder = run / "timing" / mode / corner
        failing, counted, diodes = read_facts(folder / "sta.tsv")

        # Slack items, held to the sign-off figures
        for (check, name), item in items.items():
            if check != "slack" or name.split("/")[1:3] != [mode, corner]:
                continue
            kind = name.split("/")[0]
            ends = failing.get(kind, {})
            if kind not in counted and kind != "pulse_width":
                fail(f"{folder}/sta.tsv: no {kind} lines for the item {name}")
            missed = re.search(r"(\d+) of (\d+) endpoints miss, by (-?[\d.]+) ns in all", item["text"])
            total = -sum(slack for slack, _ in ends.values())
            if item["status"] == "pass" and ends:
                fail(f"{name}: {len(ends)} failing endpoints in sta.tsv, but report.json passes it")
            if item["status"] == "fail" and not ends:
                fail(f"{name}: report.json fails it, but sta.tsv has no failing endpoint")
            if missed and (int(missed.group(1)) != len(ends)
                           or abs(float(missed.group(3)) - total) > 0.01 * max(1.0, total)):
                fail(f"{name}: sta.tsv gives {len(ends)} endpoints and {total:.3f} ns, "
                     f"report.json {missed.group(1)} and {missed.group(3)} ns")
            classes = defaultdict(list)
            for end, (slack, start) in ends.items():
                label = timing_class(start, end)
                if label is None:
                    label = "other"
                    others.append((name, start, end, slack))
                classes[label].append((slack, end))
            for label, members in classes.items():
                timing_rows.append((f"{kind} {mode} {corner}", label) + summary(members))

        # Electrical items
        for item, report_name in ELECTRICAL_ITEMS.items():
            rows = read_limits(folder / report_name, item)
            key = f"{item}/{mode}/{corner}"
            if ("electrical", key) not in items:
                fail(f"{report_path}: no electrical item {key}")
            sign_off = items[("electrical", key)]
            over = re.match(r"(\d+) pins over", sign_off["text"])
            if not over:
                fail(f"{report_path}: unparsed electrical item {key}: {sign_off['text'][:60]!r}")
            # Sign-off leaves antenna diodes out of the fanout, the timer does not.
            counted_over = sum(1 for pin, limit, value in rows
                               if value - (diodes.get(pin, 0) if item == "fanout" else 0) > limit)
            if counted_over != int(over.group(1)):
                fail(f"{key}: {counted_over} pins over in {report_name}, "
                     f"report.json {over.group(1)}")
            classes = defaultdict(list)
            for pin, limit, value in rows:
                net = netlist.net_of(pin)
                source = netlist.source(net)
                sinks = netlist.sinks(net)
                label = electrical_class(item, pin, sinks)
                if label is None:
                    label = "other"
                    others.append((key, source, pin, ", ".join(sinks[:3])))
                classes[label].append((limit - value, pin))
            electrical[(item, mode, corner)] = (sign_off["status"], dict(classes))

    # Tables
    print("| Item | Class | Path | Endpoints | Worst slack (ns) | Total negative slack (ns) |")
    print("|---|---|---|---:|---:|---:|")
    order = {name: index for index, (name, *_) in enumerate(TIMING_CLASSES)}
    paths = {name: text for name, text, *_ in TIMING_CLASSES}
    for scope, label, count, worst, total in sorted(
            timing_rows, key=lambda row: (row[0], order.get(row[1], len(order)))):
        print(f"| {scope} | {label} | {paths.get(label, '')} | {count} | {worst:.3f} | {total:.3f} |")
    if not timing_rows:
        print("| every slack item | none failing | | 0 | | |")

    print()
    print("| Item | Sign-off | Class | Kind | Pins | Worst slack | Total slack |")
    print("|---|---|---|---|---:|---:|---:|")
    order = {name: index for index, (name, *_) in enumerate(ELECTRICAL_CLASSES)}
    kinds = {name: text for name, text, _ in ELECTRICAL_CLASSES}
    for item in ELECTRICAL_ITEMS:
        groups = []
        for scene in scenes:
            status, classes = electrical[(item,) + scene]
            for group in groups:
                if group[1] == status and group[2] == classes:
                    group[0].append(scene)
                    break
            else:
                groups.append([[scene], status, classes])
        for members, status, classes in groups:
            where = ", ".join(f"{mode} {corner.split('_')[0]}" for mode, corner in members)
            scope = f"{item}, {where}"
            if item == "fanout":
                scope += " (diodes counted)"
            if not classes:
                print(f"| {scope} | {status} | none over | | 0 | | |")
            unit = UNITS[item]
            digits = {"fanout": 0, "capacitance": 1}.get(item, 3)
            for label, pins in sorted(classes.items(),
                                      key=lambda pair: order.get(pair[0], len(order))):
                count, worst, total = summary(pins)
                print(f"| {scope} | {status} | {label} | {kinds.get(label, '')} | {count} "
                      f"| {worst:.{digits}f}{unit} | {total:.{digits}f}{unit} |")

    if others:
        print()
        print(f"Members of the 'other' rows ({len(others)}), the first {arguments.others}:")
        for member in others[:arguments.others]:
            print("  " + "  ".join(str(field) for field in member))


if __name__ == "__main__":
    main()
