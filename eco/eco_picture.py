import json
import sys

import klayout.db as db
import klayout.lay as lay

boxes = json.load(open(sys.argv[1]))
picture = sys.argv[2]

# added cells are drawn 2 um wide and removed ones as 2 um frames, so that single cells show at this scale
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fde")
layers = {"other": (1, 0xc8c8c8, True), "macro": (2, 0x505050, True), "removed": (3, 0x1f4fd8, False),
          "added": (4, 0xe0201a, True)}
for group, (number, color, filled) in layers.items():
    layer = layout.layer(number, 0)
    for entry in boxes[group]:
        if group == "removed":
            x, y = entry
            top.shapes(layer).insert(db.DPath([db.DPoint(x - 1, y - 1), db.DPoint(x + 1, y - 1), db.DPoint(x + 1, y + 1),
                                               db.DPoint(x - 1, y + 1), db.DPoint(x - 1, y - 1)], 0.25))
        elif group == "added":
            x0, y0, x1, y1 = entry
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(layer).insert(db.DBox(x - 1, y - 1, x + 1, y + 1))
        else:
            top.shapes(layer).insert(db.DBox(*entry))
outline = layout.layer(99, 0)
x0, y0, x1, y1 = boxes["die"]
top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1),
                                     db.DPoint(x0, y0)], 0.4))

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for group, (number, color, filled) in list(layers.items()) + [("outline", (99, 0x000000, False))]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 330)
print("wrote", picture)
