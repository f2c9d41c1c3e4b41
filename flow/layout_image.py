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

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# cells are drawn as outlines with their M1, and macros with their M4 pins; the supply straps and labels would hide both
shown = ("M1", "M4", "M4.PIN", "M5.PIN", "OUTLINE")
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
