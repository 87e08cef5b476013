import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
with open(definition) as text:
    masters = set(re.findall(r"^\s*- \S+ (fake\w+)", text.read(), re.M))
for macro in sorted(masters):
    lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
config.lef_files = lefs
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"

source = db.Layout()
source.read(definition, options)

# LAYERS
# Cell outlines, the M7 supply pins, the corridor blockages and the port pins
# are enough to read the floorplan. Shapes are copied into a plain layout,
# which leaves the LEF and DEF labels behind, cells and macros first so that
# the rest is drawn over them.
shown = {"CELLS": 0x9db4d8, "MACROS": 0x304878, "M7": 0xc04040, "M7.BLK": 0xf0c000, "M4.PIN": 0x20a020, "M5.PIN": 0x20a020}
picture_layout = db.Layout()
picture_layout.dbu = source.dbu
top = picture_layout.create_cell("bse")
cell_layer = picture_layout.layer(db.LayerInfo("CELLS"))
macro_layer = picture_layout.layer(db.LayerInfo("MACROS"))
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in shown:
        target = picture_layout.layer(info)
        top.shapes(target).insert(db.Region(source.top_cell().begin_shapes_rec(index)))
cells = db.Region()
macros = db.Region()
for instance in source.top_cell().each_inst():
    if instance.cell.name.startswith("fake"):
        macros.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
top.shapes(cell_layer).insert(cells.merged())
top.shapes(macro_layer).insert(macros)

view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = picture_layout.get_info(properties.layer_index()).name
    properties.fill_color = shown[name]
    properties.frame_color = shown[name]
    properties.dither_pattern = 0 if name in ("CELLS", "MACROS") else 5
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(picture, 1600, 900)
