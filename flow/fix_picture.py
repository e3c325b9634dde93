# Picture of where the routed-database fix put its cells, for run records
import re

import pya

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

sizes = {}
for lef in macro_lefs.split():
    lef_text = open(lef).read()
    for name, macro_width, macro_height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S):
        sizes[name] = (float(macro_width), float(macro_height))

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("fix")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "hold", "slew"])}
top.shapes(layers["die"]).insert(pya.Box(*die))

# Macros, then fix cells as 24 um markers
marker = 12 * scale
counts = {"hold": 0, "slew": 0}
pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", re.M)
for name, master, x, y, orient in pattern.findall(text):
    x, y = int(x), int(y)
    if master in sizes:
        macro_width, macro_height = sizes[master]
        top.shapes(layers["macro"]).insert(pya.Box(x, y, x + int(macro_width * scale), y + int(macro_height * scale)))
    for kind in counts:
        if name.startswith(f"fix_{kind}_"):
            top.shapes(layers[kind]).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))
            counts[kind] += 1
if not counts["hold"] and not counts["slew"]:
    raise SystemExit(f"no fix cells in {def_file}")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "fix"
colours = {"die": 0x808080, "macro": 0x4060c0, "hold": 0xd02020, "slew": 0x20a020}
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if kind in ("hold", "slew") else (5 if kind == "macro" else 1)
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
view.save_image(picture, int(width), int(height))
print(f"wrote {picture}: {counts['hold']} delay cells (red), {counts['slew']} buffers (green)")
