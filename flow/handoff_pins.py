# Pin table of a hand-off revision, one row per pin shape
import csv
import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
name = os.environ["DESIGN"]
design.readDb(f"{os.environ['HANDOFF_WORK']}/{name}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def bit_order(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


# Signal pins lie on one die edge, supply pins are stripes over the block
rows = []
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if supply:
                side = "area"
                along = x if box.getDX() < box.getDY() else y
            else:
                edges = {
                    "north": die.yMax() - box.yMax(),
                    "south": box.yMin() - die.yMin(),
                    "east": die.xMax() - box.xMax(),
                    "west": box.xMin() - die.xMin(),
                }
                side = min(edges, key=edges.get)
                if edges[side] != 0:
                    raise SystemExit(f"pin {bterm.getName()} is not on the die edge")
                along = x if side in ("north", "south") else y
            rows.append({
                "pin": bterm.getName(),
                "direction": bterm.getIoType().lower(),
                "side": side,
                "along": along,
                "layer": box.getTechLayer().getName(),
                "x_um": x / dbu,
                "y_um": y / dbu,
                "width_um": box.getDX() / dbu,
                "height_um": box.getDY() / dbu,
            })

# Each side in order of position, west to east and south to north
sides = ["north", "east", "south", "west", "area"]
rows.sort(key=lambda row: (sides.index(row["side"]), row["along"], bit_order(row["pin"])))
order = {}
path = f"{os.environ['HANDOFF_DIR']}/{name}_pins.csv"
with open(path, "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["pin", "direction", "side", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
    for row in rows:
        index = order.get(row["side"], 0)
        order[row["side"]] = index + 1
        table.writerow([row["pin"], row["direction"], row["side"], index, row["layer"],
                        f"{row['x_um']:.3f}", f"{row['y_um']:.3f}", f"{row['width_um']:.3f}", f"{row['height_um']:.3f}"])

signals = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
print(f"pins: {len(rows)} rows, {signals} signal pins, " + ", ".join(f"{side} {count}" for side, count in order.items()))
