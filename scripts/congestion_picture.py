# Congestion picture from a global route report
import re
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ulcl")
die_layer = layout.layer(200, 0)
macro_layer = layout.layer(201, 0)
levels = [(1, 0xf4c542), (2, 0xf08030), (4, 0xd62728)]
overflow_layers = [layout.layer(210 + n, 0) for n in range(len(levels))]

# Draw the die and the macros from the instance dump
with open(dump_file) as dump:
    die = dump.readline().split()
    scale = 1000.0 / float(die[5])
    top.shapes(die_layer).insert(db.Box(*[int(float(v) * scale) for v in die[1:5]]))
    for line in dump:
        kind, *box = line.split()
        if kind == "macro":
            top.shapes(macro_layer).insert(db.Box(*[int(float(v) * scale) for v in box]))

# Add each congested tile by its overflow
tiles = 0
total = 0
with open(report_file) as report:
    text = report.read()
for entry in text.split("violation type:")[1:]:
    overflow = re.search(r"overflow:(\d+)", entry)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if not overflow or not box:
        sys.exit(f"congestion picture: FAIL, unparsed entry in {report_file}: {entry[:80]!r}")
    value = int(overflow.group(1))
    level = max(n for n, (floor, _) in enumerate(levels) if value >= floor)
    top.shapes(overflow_layers[level]).insert(db.Box(*[int(float(v) * 1000) for v in box.groups()]))
    tiles += 1
    total += value

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ulcl"
styles = [(layer, colour, 0, 0) for layer, (_, colour) in zip(overflow_layers, levels)]
styles += [(macro_layer, 0x404040, 1, 2), (die_layer, 0x000000, 1, 2)]
for layer, colour, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"congestion picture: {tiles} tiles, overflow {total}, written {png_file}")
