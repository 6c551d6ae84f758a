# ---------------------------------------------------------------------------
# image.py : picture of the placed engine from its DEF
# ---------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

views = os.environ["ENGINE_VIEWS"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Views
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.path.join(views, "det_engine_place.def"), options, "", True)
view.max_hier()

# Layers: cell outlines, the M6 supply straps and the pins on the spine edge
shown = {"OUTLINE", "M6", "M5.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown
    layer.next()

view.zoom_fit()
view.save_image(os.path.join(views, "det_engine_place.png"), 900, 900)
