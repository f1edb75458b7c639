# ============================================================================
#  picture.py    Image of the placed layout
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

env = os.environ

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(f) for f in [env["TECH_LEF"], env["SC_LEF"]] + env["FLOW_SRAM_LEFS"].split()]
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(env["PLACE_DEF"], options, True)
view.load_layer_props(os.path.join(env["PLATFORM_DIR"], "sky130hd.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(env["BUILD"], "place", "placed.png"), 1600, 1240)
