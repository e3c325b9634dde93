# Pin placement by interface and side
import fnmatch
import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD"]
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def units(microns):
    return int(round(microns * dbu))


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# Ports of each side, grouped by pattern, buses in bit order
terms = [bterm.getName() for bterm in block.getBTerms()]
placed = set()


def side_pins(patterns):
    pins = []
    for pattern in patterns.split():
        group = sorted((name for name in terms if fnmatch.fnmatch(name, pattern) and name not in placed), key=bit_order)
        if not group:
            raise SystemExit(f"pin pattern {pattern} matches nothing")
        pins += group
        placed.update(group)
    return pins


clock = os.environ["CLOCK_PIN"]
placed.add(clock)
north = side_pins(os.environ["NORTH_PINS"])
south = side_pins(os.environ["SOUTH_PINS"])
west = side_pins(os.environ["WEST_PINS"])
east = side_pins(os.environ["EAST_PINS"])
missing = set(terms) - placed
if missing:
    raise SystemExit(f"pins on no side: {sorted(missing)}")

# The spine lies between the macro columns
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
middle = (core.xMin() + core.xMax()) // 2
spine_left = max(box.xMax() for box in macros if box.xMax() < middle)
spine_right = min(box.xMin() for box in macros if box.xMin() > middle)
vertical = os.environ["NORTH_SOUTH_LAYER"]
horizontal = os.environ["EAST_WEST_LAYER"]


def spread(pins, low, high, step):
    count = len(pins)
    pitch = (high - low) / count
    if pitch < step:
        raise SystemExit(f"{count} pins don't fit between {low / dbu:.0f} and {high / dbu:.0f} um")
    positions = []
    for index in range(count):
        position = low + pitch * (index + 0.5)
        positions.append(round(position / step) * step)
    return positions


def place(name, layer, x, y, size):
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status"
    )


# Tracks: 0.48 um across on vertical layers, 0.42 um up on horizontal ones
across = int(0.48 * dbu)
up = int(0.42 * dbu)
upright = (0.2, 1.0)
flat = (1.0, 0.2)

# North and south over the spine
for name, x in zip(north, spread(north, spine_left, spine_right, across)):
    place(name, vertical, x, die.yMax(), upright)
for name, x in zip(south, spread(south, spine_left, spine_right, across)):
    place(name, vertical, x, die.yMin(), upright)

# West and east along the whole edge, crossing the columns on Metal5
# Spread over the column's height, the port wires drop onto the spine's
# west side over about 1,800 um rather than into the mouths of two channels.
low = core.yMin() + units(float(os.environ["SIDE_PIN_MARGIN"]))
high = core.yMax() - units(float(os.environ["SIDE_PIN_MARGIN"]))
for name, y in zip(west, spread(west, low, high, up)):
    place(name, horizontal, die.xMin(), y, flat)
for name, y in zip(east, spread(east, low, high, up)):
    place(name, horizontal, die.xMax(), y, flat)

# Clock beside the southeast corner, where the clock generator sits
corner_offset = int(float(os.environ["CLOCK_PIN_FROM_CORNER"]) * dbu)
place(clock, horizontal, die.xMax(), round((die.yMin() + corner_offset) / up) * up, flat)

print(f"pins: {len(north)} north, {len(south)} south, {len(west)} west, {len(east) + 1} east")
design.writeDb(f"{build}/3_pins.odb")
