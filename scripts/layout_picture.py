# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Colours by unit; logic cells that lost their unit's name stay grey, spare clusters are cyan
colours = {
    "sram": 0x404040,
    "lane_first": 0xd04040,
    "lane_second": 0xe08030,
    "drift": 0x30a050,
    "phase": 0x80c040,
    "coef": 0x209090,
    "delay_line_x": 0x4060d0,
    "delay_line_y": 0x8050c0,
    "fir": 0xc040a0,
    "regfile": 0xb0a020,
    "logic": 0xc8c8c8,
    "other": 0x202020,
    "spare": 0x00d8ff,
}

# Build one layer a unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eldfell_pce")
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(colours, start=1)}
die_layer = layout.layer(100, 0, "die")
print(f"layout_picture: reading {boxes_file}")
with open(boxes_file) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if unit == "die":
            top.shapes(die_layer).insert(box)
            continue
        if unit == "top":
            unit = "logic"
        elif unit not in colours:
            unit = "other"
        top.shapes(layers[unit]).insert(box)

# Draw logic first so that registers and macros stay visible
view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
for name in ["logic"] + [name for name in colours if name != "logic"] + ["die"]:
    node = lay.LayerPropertiesNode()
    node.source = f"100/0@{index + 1}"
    if name != "die":
        node.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
    else:
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
        node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
print(f"layout_picture: wrote {png_file}")
