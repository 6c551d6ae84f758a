# ---------------------------------------------------------------------------
# image.py : picture of the placed top from its DEF
# ---------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["TOP_BUILD"]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Views
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.environ["TOP_ENGINE_LEF"],
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.path.join(build, "4_place.def"), options, "", True)
view.max_hier()

# Layers: cell and block outlines, fences, the M9 straps and the pins
shown = {"OUTLINE", "REGIONS", "M9", "M9.PIN", "M4.PIN", "M5.PIN", "M7.PIN"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown
    layer.next()

view.zoom_fit()
view.save_image(os.path.join(build, "ceanothus_det_place.png"), 1440, 900)
