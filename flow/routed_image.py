# routed_image.py DEF PNG: the signal and clock wires on M2 to M7 over the cell outlines, with the supply straps
# hidden. flow/layout_image.py draws the placed cells.
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32")]
# supply straps go to layers of their own, which stay hidden
options.lefdef_config.special_routing_suffix = ".SPECIAL"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

shown = ("M2", "M3", "M4", "M5", "M6", "M7", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")

view.zoom_fit()
view.save_image(picture, 2400, 700)
print("wrote", picture)
