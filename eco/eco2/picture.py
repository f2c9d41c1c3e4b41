# picture.py DEF NETS CELLS PNG: the routed block with the change's wires in red and its cells in yellow over the
# other wires in grey
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, nets_path, cells_path, picture = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(nets_path) as handle:
    nets = {line.strip() for line in handle if line.strip()}
with open(cells_path) as handle:
    cells = {line.strip() for line in handle if line.strip()}

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32")]
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
marked_wires = layout.layer(db.LayerInfo(1000, 0, "ECO_WIRES"))
marked_cells = layout.layer(db.LayerInfo(1001, 0, "ECO_CELLS"))

# DEF names escape brackets, the database's list does not
def plain(name):
    return name.replace("\\", "")

wanted = {plain(name) for name in nets}
found_nets = set()
wire_layers = [index for index in layout.layer_indexes()
               if layout.get_info(index).name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")]
for index in wire_layers:
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        net = shape.property(1)
        if net is not None and plain(str(net)) in wanted:
            top.shapes(marked_wires).insert(shape.polygon.transformed(shapes.trans()))
            found_nets.add(plain(str(net)))
        shapes.next()

wanted_cells = {plain(name) for name in cells}
found_cells = set()
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None and plain(str(name)) in wanted_cells:
        box = instance.bbox().enlarged(int(0.3 / layout.dbu))
        top.shapes(marked_cells).insert(box)
        found_cells.add(plain(str(name)))

if not found_cells or len(found_cells) != len(wanted_cells):
    sys.exit(f"picture: found {len(found_cells)} of {len(wanted_cells)} cells of the change in {definition}")
if not found_nets:
    sys.exit(f"picture: found no wire of the change's nets in {definition}")

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
shown = ("M2", "M3", "M4", "M5", "M6", "M7", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source_name
    if source == "ECO_WIRES":
        properties.fill_color = properties.frame_color = 0xff2020
        properties.width = 3
        properties.dither_pattern = 0
    elif source == "ECO_CELLS":
        properties.fill_color = properties.frame_color = 0xffd000
        properties.width = 2
        properties.dither_pattern = 0
    else:
        properties.visible = source in shown
        properties.fill_color = properties.frame_color = 0x9a9a9a
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(picture, 2400, 700)
print(f"wrote {picture}: {len(found_cells)} cells and {len(found_nets)} of {len(wanted)} nets of the change marked")
