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

names = {
    "u_solver": "solver",
    "u_feedback": "feedback filter",
    "u_feedforward": "feedforward path",
    "u_sample_buffer": "sample buffer",
    "u_coefficient_banks": "coefficient banks",
    "u_registers": "register port",
    "other": "other cells",
    "macro": "SRAM",
    "spare_group": "spare gate group",
    "spare_flop": "spare flop",
}
spare_color = 0xe0109a
flop_radius = 0.7


def dot(x, y):
    return db.DPolygon.ellipse(db.DBox(x - flop_radius, y - flop_radius, x + flop_radius, y + flop_radius), 16)


view = lay.LayoutView()
layers = {}
for number, (group, color) in enumerate(colors.items()):
    layers[group] = layout.layer(number + 1, 0)
    for x0, y0, x1, y1 in boxes[group]:
        top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

# spare groups as outlines, spare flops as dots
layers["spare_group"] = layout.layer(97, 0)
layers["spare_flop"] = layout.layer(98, 0)
for x0, y0, x1, y1 in boxes.get("spare_group", []):
    top.shapes(layers["spare_group"]).insert(db.DBox(x0, y0, x1, y1))
for x, y in boxes.get("spare_flop", []):
    top.shapes(layers["spare_flop"]).insert(dot(x, y))

outline = layout.layer(99, 0)
x0, y0, x1, y1 = boxes["die"]
top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))

# legend above the die, each swatch on its group's layer
text_height = 3.0
text_layer = layout.layer(100, 0)
generator = db.TextGenerator.default_generator()
x = x0
y = y1 + 2.0
for group in names:
    if group not in colors and not boxes.get(group):
        continue
    if group == "spare_flop":
        top.shapes(layers[group]).insert(dot(x + text_height / 2, y + text_height / 2))
    else:
        top.shapes(layers[group]).insert(db.DBox(x, y, x + text_height, y + text_height))
    label = generator.text(names[group], layout.dbu, text_height)
    label.move(int((x + 1.5 * text_height) / layout.dbu), int(y / layout.dbu))
    top.shapes(text_layer).insert(label)
    x = label.bbox().right * layout.dbu + 2.5 * text_height

index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()


def show_layer(number, fill, frame, pattern, width=-1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for number, (group, color) in enumerate(colors.items()):
    show_layer(number + 1, color, color, 0)
show_layer(97, spare_color, spare_color, 1, 2)
show_layer(98, spare_color, 0x000000, 0)
show_layer(99, 0x000000, 0x000000, -1)
show_layer(100, 0x000000, 0x000000, 0)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 350)
print("wrote", picture)
