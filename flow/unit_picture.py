import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes = json.load(open(sys.argv[1]))
picture = sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fde")
colors = {
    "u_solver": 0x3b7dd8,
    "u_feedback": 0xd8553b,
    "u_feedforward": 0x3bb04a,
    "u_sample_buffer": 0xd8b23b,
    "u_coefficient_banks": 0x9a4fd0,
    "u_registers": 0x2fc4c4,
    "other": 0x9a9a9a,
    "macro": 0x505050,
}

view = lay.LayoutView()
for number, (group, color) in enumerate(colors.items()):
    layer = layout.layer(number + 1, 0)
    for x0, y0, x1, y1 in boxes[group]:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

outline = layout.layer(99, 0)
x0, y0, x1, y1 = boxes["die"]
top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for number, (group, color) in enumerate(colors.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = f"99/0@{index + 1}"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 330)
print("wrote", picture)
