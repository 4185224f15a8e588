# Layout picture from an instance dump
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, png_file = sys.argv[1], sys.argv[2]

# Colours by unit, so the floorplan reads from the picture
colours = {
    "u_ingress": 0x1f77b4, "u_extract": 0xff7f0e, "g_trie": 0x2ca02c, "u_source_match": 0x17becf,
    "u_result_store": 0x9467bd, "u_egress": 0xd62728, "u_rewrite": 0xe377c2, "u_hold_buffer": 0x8c564b,
    "u_table_port": 0xbcbd22, "u_ctl_regs": 0x7f7f7f, "u_stats": 0x393b79, "u_reset_ctrl": 0x000000,
    "u_clock_div": 0x000000, "other": 0xc7c7c7, "macro": 0x404040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ulcl")
layers = {}

# Build one layer per unit from the dump
with open(dump_file) as dump:
    die = dump.readline().split()
    scale = 1000.0 / float(die[5])
    top.shapes(layout.layer(200, 0)).insert(db.Box(*[int(float(v) * scale) for v in die[1:5]]))
    for line in dump:
        kind, *box = line.split()
        kind = kind if kind in colours else "other"
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(db.Box(*[int(float(v) * scale) for v in box]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ulcl"

# Draw each unit filled in its colour, macros as outlined blocks
for kind, layer in list(layers.items()) + [("die", layout.layer(200, 0))]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    colour = colours.get(kind, 0x000000)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if kind in ("macro", "die") else 0
    properties.width = 2 if kind in ("macro", "die") else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"layout picture: {sum(1 for _ in open(dump_file)) - 1} instances, written {png_file}")
