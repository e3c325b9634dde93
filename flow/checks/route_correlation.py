"""Stage and net comparison of the worst paths, extracted against estimated."""

import argparse
import json
import re
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s.*\s([\^v])\s(\S+)\s\((\S+)\)\s*$")


def fail(message):
    print(f"route_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def read_checks(path):
    """Every JSON document that report_checks appended to one file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    decoder = json.JSONDecoder()
    checks = []
    at = 0
    while True:
        at = text.find('{"checks"', at)
        if at < 0:
            break
        document, end = decoder.raw_decode(text, at)
        checks.extend(document["checks"])
        at = end
    if not checks:
        fail(f"no paths in {path}")
    return checks


def read_transitions(path):
    """Transition of every pin named in the full report, path by path."""
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {}
            paths.append(current)
            continue
        found = PIN_LINE.match(line)
        if found and current is not None:
            current.setdefault(found.group(2), found.group(1))
    return paths


def worst(prefix, count):
    checks = sorted(read_checks(prefix + ".paths.json"), key=lambda check: check["slack"])
    transitions = read_transitions(prefix + ".paths.rpt")
    by_end = {}
    for check, pins in zip(read_checks(prefix + ".paths.json"), transitions):
        by_end[(check["startpoint"], check["endpoint"], check["slack"])] = pins
    chosen = []
    for check in checks[:count]:
        pins = by_end[(check["startpoint"], check["endpoint"], check["slack"])]
        chosen.append((check, pins))
    return chosen


def write_paths(arguments):
    chosen = worst(arguments.extracted, arguments.count)
    nets = {}
    with open(arguments.paths, "w") as handle:
        for check, transitions in chosen:
            launch = check["source_clock_path"][-1]["pin"]
            names = [launch]
            edges = [transitions.get(launch, "^")]
            for point in check["source_path"]:
                pin = point["pin"]
                if pin in transitions:
                    names.append(pin)
                    edges.append(transitions[pin])
            if names[-1] != check["endpoint"]:
                fail(f"path to {check['endpoint']} lost its endpoint")
            handle.write("{%s} {%s}\n" % (" ".join(tcl_word(name) for name in names), " ".join(edges)))
            for section in ("source_clock_path", "source_path", "target_clock_path"):
                for point in check.get(section, []):
                    if point.get("net"):
                        nets[point["net"]] = 1
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(tcl_word(net) for net in nets) + "\n")
    print(f"{len(chosen)} paths, {len(nets)} nets")


def tcl_word(name):
    return "{" + name + "}"


# Nets of a SPEF, with total capacitance and resistance
def read_spef(path, wanted):
    names = {}
    nets = {}
    scale = 1.0
    ohms = 1.0
    state = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = float(parts[1]) * {"PF": 1e3, "FF": 1.0}[parts[2].upper()]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                ohms = float(parts[1]) * {"OHM": 1.0, "KOHM": 1e3}[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif state == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    names[key] = name
            elif line.startswith("*D_NET"):
                state = "net"
                key = line.split()[1]
                name = names.get(key, key.replace("\\", ""))
                if name in wanted:
                    current = {"total": float(line.split()[2]) * scale, "ground": 0.0, "coupling": 0.0,
                               "resistance": 0.0, "resistors": 0}
                    nets[name] = current
                else:
                    current = None
            elif current is not None:
                if line.startswith("*CAP"):
                    state = "cap"
                elif line.startswith("*RES"):
                    state = "res"
                elif line.startswith("*END"):
                    current = None
                elif line[:1].isdigit():
                    parts = line.split()
                    if state == "cap":
                        if len(parts) == 3:
                            current["ground"] += float(parts[2]) * scale
                        else:
                            current["coupling"] += float(parts[3]) * scale
                    elif state == "res":
                        current["resistance"] += float(parts[3]) * ohms
                        current["resistors"] += 1
    return nets


def read_net_report(path):
    loads = {}
    name = None
    for line in open(path):
        if line.startswith("net "):
            name = line[4:].strip().strip("{}")
            loads[name] = {}
            continue
        found = re.match(r"\s*(Pin|Wire|Total) capacitance:\s*([-\d.]+)(?:-([-\d.]+))?", line)
        if found and name:
            loads[name][found.group(1).lower()] = float(found.group(3) or found.group(2))
    return loads


def stages(check):
    """Per net: driver cell delay and wire delay to the path's next pin, in ns."""
    result = []
    points = check["source_path"]
    for at in range(1, len(points)):
        previous, point = points[at - 1], points[at]
        if point.get("net") and previous.get("net") == point.get("net") and point["pin"] != previous["pin"]:
            driver_delay = (previous["arrival"] - points[at - 2]["arrival"]) * 1e9 if at >= 2 else 0.0
            result.append({"net": point["net"], "driver": previous["pin"], "cell": previous["cell"],
                           "cell_delay": driver_delay, "wire_delay": (point["arrival"] - previous["arrival"]) * 1e9,
                           "load": point["pin"]})
    return result


def compare(arguments):
    extracted = worst(arguments.extracted, arguments.count)
    estimated = read_checks(arguments.estimated + ".paths.json")
    if len(estimated) != len(extracted):
        fail(f"{len(estimated)} estimated paths for {len(extracted)} extracted ones")
    wanted = set()
    for check, _ in extracted:
        for section in ("source_clock_path", "source_path", "target_clock_path"):
            for point in check.get(section, []):
                if point.get("net"):
                    wanted.add(point["net"])
    spef_routed = read_spef(arguments.routed_spef, wanted)
    spef_estimate = read_spef(arguments.estimate_spef, wanted)
    missing = sorted(wanted - set(spef_routed))
    if missing:
        print(f"{len(missing)} nets have no parasitics in the routed SPEF, first {missing[:3]}")

    print("Paths: slack and its parts, extracted against estimated (ns)")
    print(f"{'endpoint':58} {'slack':>7} {'est':>7} {'launch':>7} {'est':>7} {'data':>7} {'est':>7} "
          f"{'capture':>7} {'est':>7}")
    for (check, _), other in zip(extracted, estimated):
        if other["endpoint"] != check["endpoint"]:
            fail(f"estimated path ends at {other['endpoint']}, not {check['endpoint']}")
        row = []
        for one in (check, other):
            launch = one["source_path"][0]["arrival"] * 1e9
            data = one["data_arrival_time"] * 1e9 - launch
            capture = one["target_clock_path"][-1]["arrival"] * 1e9 if one["target_clock_path"] else 0.0
            row.append((one["slack"] * 1e9, launch, data, capture))
        print(f"{check['endpoint'][:58]:58} " + " ".join(
            f"{row[0][k]:7.3f} {row[1][k]:7.3f}" for k in range(4)))

    per_net = {}
    for (check, _), other in zip(extracted, estimated):
        mine = {stage["net"]: stage for stage in stages(check)}
        theirs = {stage["net"]: stage for stage in stages(other)}
        for net, stage in mine.items():
            if net in theirs and net not in per_net:
                per_net[net] = (stage, theirs[net])

    print()
    print("Nets of the data paths: routed SPEF against global-route estimate")
    print(f"{'net':34} {'C fF':>7} {'est':>7} {'R ohm':>7} {'est':>7} {'cell ns':>7} {'est':>7} "
          f"{'wire ns':>7} {'est':>7}")
    totals = defaultdict(float)
    for net, (stage, guess) in sorted(per_net.items(), key=lambda item: -(item[1][0]["cell_delay"] +
                                                                            item[1][0]["wire_delay"])):
        routed = spef_routed.get(net, {})
        estimate = spef_estimate.get(net, {})
        print(f"{net[:34]:34} {routed.get('total', 0):7.1f} {estimate.get('total', 0):7.1f} "
              f"{routed.get('resistance', 0):7.0f} {estimate.get('resistance', 0):7.0f} "
              f"{stage['cell_delay']:7.3f} {guess['cell_delay']:7.3f} {stage['wire_delay']:7.3f} "
              f"{guess['wire_delay']:7.3f}")
        for key, value in (("routed_c", routed.get("total", 0)), ("estimate_c", estimate.get("total", 0)),
                           ("routed_r", routed.get("resistance", 0)),
                           ("estimate_r", estimate.get("resistance", 0)),
                           ("cell", stage["cell_delay"]), ("cell_est", guess["cell_delay"]),
                           ("wire", stage["wire_delay"]), ("wire_est", guess["wire_delay"])):
            totals[key] += value
    print(f"{'all ' + str(len(per_net)) + ' nets':34} {totals['routed_c']:7.0f} {totals['estimate_c']:7.0f} "
          f"{totals['routed_r']:7.0f} {totals['estimate_r']:7.0f} {totals['cell']:7.2f} {totals['cell_est']:7.2f} "
          f"{totals['wire']:7.2f} {totals['wire_est']:7.2f}")


# Routed lengths and vias per net and layer, from the routed DEF
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUTS = ("Via1", "Via2", "Via3", "Via4")


def read_def_routes(path):
    nets = {}
    scale = None
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    current = {"use": "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
                    nets[name] = current
                if current is None:
                    continue
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words:
                        segment(words[words.index(keyword) + 1:], current, scale)
                if words[-1] == ";":
                    current = None
    if scale is None:
        fail(f"no units in {path}")
    return nets


def segment(words, net, scale):
    layer = words[0]
    points = []
    at = 1
    while at < len(words):
        if words[at] == "(":
            close = words.index(")", at)
            coordinates = words[at + 1:close]
            x = points[-1][0] if coordinates[0] == "*" else float(coordinates[0])
            y = points[-1][1] if coordinates[1] == "*" else float(coordinates[1])
            points.append((x, y))
            at = close + 1
        elif words[at] == "RECT":
            return
        elif words[at] in (";", "+"):
            break
        else:
            for cut in CUTS:
                if words[at].startswith(cut + "_") or words[at] == cut:
                    net["vias"][cut] += 1
            at += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if layer in net["length"]:
            net["length"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale


def read_guides(path, gcell):
    """Length of the route along each guide, one gcell short of the box."""
    nets = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                name = words[0].replace("\\", "")
                nets[name] = dict.fromkeys(LAYERS, 0.0)
            elif len(words) == 5 and name and words[4] in LAYERS:
                x0, y0, x1, y1 = (float(word) / 1000.0 for word in words[:4])
                nets[name][words[4]] += max(x1 - x0, y1 - y0) - gcell
    return nets


def fit(rows, columns, target):
    import numpy
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    vector = numpy.array([row[target] for row in rows])
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    predicted = matrix @ solution
    error = numpy.sqrt(numpy.mean((predicted - vector) ** 2))
    return dict(zip(columns, solution)), error, float(numpy.mean(vector))


def layers(arguments):
    routes = read_def_routes(arguments.routed_def)
    guides = read_guides(arguments.guides, arguments.gcell)
    wanted = {name for name, net in routes.items() if net["use"] in ("SIGNAL", "CLOCK")}
    routed = read_spef(arguments.routed_spef, wanted)
    estimate = read_spef(arguments.estimate_spef, wanted)
    rows = {"SIGNAL": [], "CLOCK": []}
    for name in wanted:
        if name not in routed or name not in estimate or name not in guides:
            continue
        net = routes[name]
        row = {"name": name}
        for layer in LAYERS:
            row["routed " + layer] = net["length"][layer]
            row["guide " + layer] = max(guides[name][layer], 0.0)
        for cut in CUTS:
            row[cut] = net["vias"][cut]
        row["routed C"] = routed[name]["total"]
        row["estimate C"] = estimate[name]["total"]
        row["routed R"] = routed[name]["resistance"]
        row["estimate R"] = estimate[name]["resistance"]
        rows[net["use"]].append(row)

    for use, group in rows.items():
        if not group:
            fail(f"no {use.lower()} nets matched")
        print(f"{use.lower()} nets: {len(group)}")
        print(f"{'layer':8} {'routed um':>11} {'guide um':>11} {'ratio':>6}")
        for layer in LAYERS[1:]:
            length = sum(row["routed " + layer] for row in group)
            guess = sum(row["guide " + layer] for row in group)
            print(f"{layer:8} {length:11.0f} {guess:11.0f} {length / guess if guess else 0:6.3f}")
        print("vias " + " ".join(f"{cut} {sum(row[cut] for row in group)}" for cut in CUTS))
        for side in ("routed", "estimate"):
            print(f"sum of {side} C {sum(row[side + ' C'] for row in group):.0f} fF, "
                  f"R {sum(row[side + ' R'] for row in group) / 1e3:.0f} kohm")
        columns_routed = ["routed " + layer for layer in LAYERS[2:]]
        columns_guide = ["guide " + layer for layer in LAYERS[2:]]
        # Metal2 carries the pin access, so it is kept in its own column
        columns_routed.insert(0, "routed Metal2")
        columns_guide.insert(0, "guide Metal2")
        for title, columns, target in (
                ("routed C by routed length (fF/um)", columns_routed, "routed C"),
                ("routed C by guide length (fF/um)", columns_guide, "routed C"),
                ("estimate C by guide length (fF/um)", columns_guide, "estimate C"),
                ("routed R by routed length and vias (ohm/um, ohm)", columns_routed + list(CUTS), "routed R"),
                ("routed R by guide length (ohm/um)", columns_guide, "routed R"),
                ("estimate R by guide length (ohm/um)", columns_guide, "estimate R")):
            solution, error, mean = fit(group, columns, target)
            print(f"  {title}: " + ", ".join(f"{key.split()[-1]} {value:.4g}" for key, value in solution.items())
                  + f"; rms error {error:.1f} on a mean of {mean:.1f}")
        print()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("extracted")
    paths.add_argument("count", type=int)
    paths.add_argument("paths")
    paths.add_argument("nets")
    table = commands.add_parser("compare")
    table.add_argument("extracted")
    table.add_argument("count", type=int)
    table.add_argument("estimated")
    table.add_argument("routed_spef")
    table.add_argument("estimate_spef")
    geometry = commands.add_parser("layers")
    geometry.add_argument("routed_def")
    geometry.add_argument("guides")
    geometry.add_argument("routed_spef")
    geometry.add_argument("estimate_spef")
    geometry.add_argument("--gcell", type=float, default=7.2)
    arguments = parser.parse_args()
    if arguments.command == "paths":
        write_paths(arguments)
    elif arguments.command == "layers":
        layers(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
