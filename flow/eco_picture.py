# Picture of where a change after freeze put its cells, for run records:
# cells of the revision's DEF that its start's DEF does not have
import re

import pya

pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", re.M)


def components(path):
    return {name: (master, int(x), int(y)) for name, master, x, y, orient in pattern.findall(open(path).read())}


text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
cells = components(def_file)
start = components(start_def)
if not cells or not start:
    raise SystemExit(f"no placed components read from {def_file} or {start_def}")

sizes = {}
for lef in macro_lefs.split():
    lef_text = open(lef).read()
    for name, macro_width, macro_height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S):
        sizes[name] = (float(macro_width), float(macro_height))

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("eco")
kinds = ["die", "macro", "logic", "flop", "repair"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
top.shapes(layers["die"]).insert(pya.Box(*die))

# Macros, then new cells as 16 um markers: the change's logic (red), its new
# flops (black) and the cells that repair added (green); fill and diodes aside
marker = 8 * scale
counts = {"logic": 0, "flop": 0, "repair": 0}
for name, (master, x, y) in cells.items():
    if master in sizes:
        macro_width, macro_height = sizes[master]
        top.shapes(layers["macro"]).insert(pya.Box(x, y, x + int(macro_width * scale), y + int(macro_height * scale)))
    if name in start or "fill" in master or "decap" in master or "antenna" in master:
        continue
    if "sdfrbp" in master:
        kind = "flop"
    elif name.startswith(f"{level}_"):
        kind = "logic"
    else:
        kind = "repair"
    top.shapes(layers[kind]).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))
    counts[kind] += 1
if not any(counts.values()):
    raise SystemExit(f"no new cells in {def_file} against {start_def}")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "eco"
colours = {"die": 0x808080, "macro": 0x4060c0, "logic": 0xd02020, "flop": 0x000000, "repair": 0x20a020}
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in counts else (5 if kind == "macro" else 1)
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
view.save_image(picture, int(width), int(height))
print(f"wrote {picture}: {counts['logic']} logic cells (red), {counts['flop']} flops (black), "
      f"{counts['repair']} repair cells (green)")
