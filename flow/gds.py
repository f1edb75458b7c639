# ============================================================================
#  gds.py    GDS of the final layout from DEF and cell layouts
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

env = os.environ
top_name = env["TOP"]
def_file = env["FINAL_DEF_IN"]
gds_file = env["FINAL_GDS"]
cell_layouts = [os.path.abspath(name) for name in env["CELL_GDS"].split()]
lef_files = [os.path.abspath(name) for name in [env["TECH_LEF"], env["SC_LEF"]] + env["FLOW_SRAM_LEFS"].split()]

# ----------------------------------------------------------------------------
#  Reader set-up
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(env["PLATFORM_DIR"], "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, where vias would
# then be lost with only a warning. Every LEF is given by its full path.
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files

# Macros take their layout from the cell GDS and never from LEF geometry, so
# that a cell without a layout is left empty and found below.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# ----------------------------------------------------------------------------
#  Block pins
# ----------------------------------------------------------------------------

# Pin shapes come on datatype 16 alone. They are copied to the drawing
# datatype 20, or the wires at the next level can stop short of them.
PIN_LAYERS = (67, 68, 69, 70, 71, 72)    # li1, met1 to met5
copied = 0
for number in PIN_LAYERS:
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"pin shapes copied    {copied}")

# ----------------------------------------------------------------------------
#  Cell check
# ----------------------------------------------------------------------------

used = set(top.called_cells())

empty = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
print(f"cells in hierarchy   {len(used)}")
if empty:
    print("cells without layout " + " ".join(sorted(empty)))
    sys.exit(1)

# ----------------------------------------------------------------------------
#  Stream out
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}")

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(os.path.join(env["PLATFORM_DIR"], "sky130hd.lyp"))
view.active_cellview().cell = top

# Routing layers met1 to met4 only: the met5 straps and the fill cover the
# rest of the picture.
shown = {(68, 20), (69, 20), (70, 20), (71, 20)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(env["FINAL_PICTURE"], 800, 620)
print(f"wrote {env['FINAL_PICTURE']}")
