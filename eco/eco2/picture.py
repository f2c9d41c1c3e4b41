# picture.py DEF NETS CELLS PNG: the routed block on white, its other wires in light grey and its macros framed, with
# the change's wires in red and each of its cells as a yellow square framed in black, 3 um wider than the cell on each
# side so that a single spare shows at the picture's scale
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

# cell sizes from the LEFs: the DEF reader leaves the cells as ghosts without shapes, so their boxes are drawn from
# each instance's place and orientation
sizes = {}
for path in options.lefdef_config.lef_files[1:]:
    with open(path) as handle:
        name = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None


def footprint(instance):
    if instance.cell.name not in sizes:
        sys.exit(f"picture: no LEF size for cell {instance.cell.name}")
    width, height = sizes[instance.cell.name]
    return db.Box(0, 0, int(round(width / layout.dbu)), int(round(height / layout.dbu))).transformed(instance.trans)


layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
marked_wires = layout.layer(db.LayerInfo(1000, 0, "ECO_WIRES"))
marked_cells = layout.layer(db.LayerInfo(1001, 0, "ECO_CELLS"))
outline = layout.layer(db.LayerInfo(1002, 0, "DIE"))
macros = layout.layer(db.LayerInfo(1003, 0, "MACROS"))
die = top.bbox()
edge = int(0.6 / layout.dbu)
for frame in (db.Box(die.left, die.bottom, die.right, die.bottom + edge), db.Box(die.left, die.top - edge, die.right, die.top),
              db.Box(die.left, die.bottom, die.left + edge, die.top), db.Box(die.right - edge, die.bottom, die.right, die.top)):
    top.shapes(outline).insert(frame)

# DEF names escape brackets, the database's list does not
def plain(name):
    return name.replace("\\", "")

wanted = {plain(name) for name in nets}
found_nets = set()
# the DEF reader joins a layer's purposes in one name, such as "M2.SPECIAL;M2;M2"; pins and labels stay apart
def metal(index):
    names = layout.get_info(index).name.split(";")
    return any(name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7") for name in names)


wire_layers = [index for index in layout.layer_indexes() if metal(index)]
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
macro_count = 0
for instance in top.each_inst():
    name = instance.property(1)
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(footprint(instance))
        macro_count += 1
    if name is not None and plain(str(name)) in wanted_cells:
        box = footprint(instance).enlarged(int(3.0 / layout.dbu))
        top.shapes(marked_cells).insert(box)
        found_cells.add(plain(str(name)))

if not found_cells or len(found_cells) != len(wanted_cells):
    sys.exit(f"picture: found {len(found_cells)} of {len(wanted_cells)} cells of the change in {definition}")
if not found_nets:
    sys.exit(f"picture: found no wire of the change's nets in {definition}")
if macro_count != 8:
    sys.exit(f"picture: found {macro_count} macros in {definition}, not 8")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(index, frame, fill, width, dither):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    # the DEF reader's layers have names and no numbers; the marks have both
    properties.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    properties.frame_color, properties.fill_color = frame, fill
    properties.width = width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# the layer list's later entries are drawn over the earlier ones: the other wires first, the marks last
for index in wire_layers:
    if "M1" not in layout.get_info(index).name.split(";"):
        show(index, 0xdadada, 0xdadada, 0, 0)
show(macros, 0x3050c0, 0xdde4f6, 2, 0)
show(marked_wires, 0xe00000, 0xe00000, 2, 0)
show(marked_cells, 0x000000, 0xffd000, 2, 0)
show(outline, 0x000000, 0x000000, 0, 0)
view.zoom_fit()
view.save_image(picture, 2400, 700)
print(f"wrote {picture}: {len(found_cells)} cells and {len(found_nets)} of {len(wanted)} nets of the change marked")
