import colorsys
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# UNITS
# Standard cells are coloured by the first levels of their flat instance
# name. Each of the eleven FFT stages has its own shade, from cyan through
# blue to violet with light and dark shades alternating, so that the data
# flow from the west edge through the stages can be followed; a stage's
# rotator and the multiplier with its twiddle table that follow it are
# drawn with it. Clock tree, repair and hold buffers and taps carry no unit
# prefix.
def stage_colour(stage):
    hue = 0.50 + 0.28 * (stage - 1) / 10
    lightness = 0.74 if stage % 2 else 0.47
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, 0.80)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


multiplier_after = {3: "a", 6: "b", 9: "w32"}
units = [("input", ("u_input",), 0xE69F00, None)]
for stage in range(1, 12):
    prefixes = [f"u_fft.u_stage{stage}.", f"u_fft.u_rotate{stage}."]
    label = f"S{stage}: FFT stage {stage}"
    if stage in multiplier_after:
        name = multiplier_after[stage]
        prefixes += [f"u_fft.u_multiplier_{name}.", f"u_fft.u_twiddle_{name}."]
        label += f", multiplier {name.upper()}"
    units.append((label, tuple(prefixes), stage_colour(stage), f"S{stage}"))
units += [
    ("FFT links, tags and gates", ("u_fft",), 0x8A96A3, None),
    ("power and averager", ("u_power", "u_average"), 0x009E73, None),
    ("search", ("u_search",), 0xCC79A7, None),
    ("bridge and control", ("u_bridge", "u_control"), 0x8C5A2B, None),
    ("other (clock tree, buffers, taps)", (), 0xB4B4B4, None),
]
macro_colour = 0x2F3B52
blockage_colour = 0xD00000
strap_colour = 0x1A1A80
text_colour = 0x000000
label_colour = 0xFFFFFF

# MACRO LABELS
# Each delay-line macro is named by its stage and framed in the stage's
# shade; the other macros by their use.
def macro_label(name):
    name = name.replace("\\", "")
    match = re.match(r"u_fft\.u_stage(\d+)\.u_line\.g_macro\[(\d+)\]", name)
    if match:
        return f"S{match.group(1)} line {match.group(2)}", int(match.group(1))
    match = re.match(r"u_fft\.u_twiddle_(\w+?)\.", name)
    if match:
        return f"twiddle {match.group(1).upper()}", None
    match = re.match(r"u_average\.g_bank\[(\d+)\]", name)
    if match:
        return f"bank {match.group(1)}", None
    for prefix, label in (("u_input.u_window", "window"), ("u_search.u_spectrum", "spectrum"),
                          ("u_search.u_candidates", "candidates")):
        if name.startswith(prefix):
            return label, None
    sys.exit(f"macro {name} has no label")


# LAYOUT
# Only outlines, special wires and blockages are read, which keeps the
# routed DEF quick to load.
masters = set()
with open(definition) as text:
    for line in text:
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- \S+ (fake\w+)", line)
        if match:
            masters.add(match.group(1))

options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in sorted(masters):
    lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_fills = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = True
config.produce_special_routing = True

source = db.Layout()
source.read(definition, options)
source_top = source.top_cell()

# CELLS BY UNIT
cells = [db.Region() for _ in units]
macros = db.Region()
macro_labels = []
counts = [0] * len(units)
# Vias of the special wires are instances too, without a name.
for instance in source_top.each_inst():
    name = instance.property("name")
    master = instance.cell.name
    if name is None or master.startswith("FILLER"):
        continue
    if master.startswith("fake"):
        macros.insert(instance.bbox())
        macro_labels.append((instance.bbox(), *macro_label(name)))
        continue
    name = name.replace("\\", "")
    index = len(units) - 1
    for position, (_, prefixes, _, _) in enumerate(units[:-1]):
        if name.startswith(prefixes):
            index = position
            break
    cells[index].insert(instance.bbox())
    counts[index] += 1

for (label, _, _, _), count in zip(units, counts):
    print(f"{label}: {count} cells")
if not all(counts):
    sys.exit("a unit has no cells: the instance names do not carry the unit prefixes")
lines = sum(1 for _, _, stage in macro_labels if stage)
print(f"macros: {len(macro_labels)}, of which {lines} in FFT delay lines")
if not lines:
    sys.exit("no FFT delay-line macro found")

# M7 BLOCKAGES AND STRAPS
# With signal routing left out, the shapes on M7 are the special wires of
# the two supply nets.
blockages = db.Region()
straps = db.Region()
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name == "M7.BLK":
        blockages.insert(source_top.begin_shapes_rec(index))
    elif name == "M7":
        straps.insert(source_top.begin_shapes_rec(index))
print(f"M7: {blockages.count()} blockages, {straps.count()} strap shapes")
if blockages.is_empty() or straps.is_empty():
    sys.exit("no M7 blockage or no M7 strap in the DEF")

# PICTURE LAYOUT
# Later layers are drawn over earlier ones: cells without a unit, unit
# cells, then macros, blockages, straps and labels. Unit cells are widened
# by 0.3 um on each side, which closes the gaps left by fill, so that each
# unit reads as an area. A delay-line macro is framed in its stage's shade.
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("bse")
styles = {}


def add_layer(name, colour, pattern):
    index = layout.layer(db.LayerInfo(name))
    styles[index] = (colour, pattern)
    return index


other_layer = add_layer("OTHER", units[-1][2], 0)
unit_layers = [add_layer(f"UNIT{index}", colour, 0) for index, (_, _, colour, _) in enumerate(units[:-1])]
unit_layers.append(other_layer)
macro_layer = add_layer("MACROS", macro_colour, 0)
blockage_layer = add_layer("M7.BLK", blockage_colour, 7)
strap_layer = add_layer("M7", strap_colour, 0)
die_layer = add_layer("DIE", text_colour, 1)
label_layer = add_layer("LABEL", label_colour, 0)
text_layer = add_layer("TEXT", text_colour, 0)

micron = int(round(1 / layout.dbu))
widening = int(round(0.3 / layout.dbu))
for layer, region in zip(unit_layers[:-1], cells[:-1]):
    top.shapes(layer).insert(region.sized(widening, 0))
top.shapes(other_layer).insert(cells[-1].merged())
stage_layers = {int(tag[1:]): layer for (_, _, _, tag), layer in zip(units, unit_layers) if tag}
for box, _, stage in macro_labels:
    if stage:
        top.shapes(stage_layers[stage]).insert(box.enlarged(2 * micron, 2 * micron))
top.shapes(macro_layer).insert(macros)
top.shapes(blockage_layer).insert(blockages.merged())
top.shapes(strap_layer).insert(straps.merged())
die = source_top.bbox()
top.shapes(die_layer).insert(die)

# LABELS
# Black text on a white box: S1 to S11 on the largest piece of each stage's
# cells, and each macro's name at its centre.
generator = db.TextGenerator.default_generator()


def put_label(text, centre, size, room=None):
    words = generator.text(text, layout.dbu, size)
    # A label wider than its macro is turned upright.
    if room is not None and words.bbox().width() > room.width() - 2 * micron:
        words.transform(db.Trans(db.Trans.R90))
    box = words.bbox()
    words.move(centre.x - box.center().x, centre.y - box.center().y)
    top.shapes(label_layer).insert(words.bbox().enlarged(micron, micron))
    top.shapes(text_layer).insert(words)


for (_, _, _, tag), region in zip(units, cells):
    if tag:
        pieces = sorted(region.sized(widening, 0).merged().each(), key=lambda polygon: polygon.area())
        put_label(tag, pieces[-1].bbox().center(), 6.0)
for box, text, _ in macro_labels:
    put_label(text, box.center(), 4.0, box)

# LEGEND
# Rows of four entries under the die, each swatch drawn on the layer of
# what it stands for.
entries = [(label, layer) for (label, _, _, _), layer in zip(units, unit_layers)]
entries += [("SRAM macro", macro_layer), ("M7 corridor blockage", blockage_layer), ("M7 supply strap", strap_layer)]
columns = 4
column_width = die.width() // columns
row_height = 7 * micron
swatch_width = 7 * micron
swatch_height = 4 * micron
for position, (label, layer) in enumerate(entries):
    x = die.left + (position % columns) * column_width
    y = die.bottom - (position // columns + 1) * row_height - 2 * micron
    if layer == strap_layer:
        centre = x + swatch_width // 2
        top.shapes(layer).insert(db.Box(centre - micron // 2, y, centre + micron // 2, y + swatch_height))
    else:
        top.shapes(layer).insert(db.Box(x, y, x + swatch_width, y + swatch_height))
    words = generator.text(label, layout.dbu, 3.6)
    top.shapes(text_layer).insert(words.moved(x + swatch_width + 2 * micron, y))

# RENDER
# The view sorts the layers it finds by name, so its list is cleared and
# built again in drawing order.
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for index, (colour, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source_cellview = 0
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(top.dbbox().enlarged(4.0, 4.0))
view.save_image(picture, 1600, 1100)

# PNG TEXT
# A text chunk after the header names the generator and the source.
with open(picture, "rb") as image:
    data = image.read()
keyword = b"Comment\x00"
note = f"Drawn by flow/scripts/unit_picture.py from {os.path.basename(definition)}, fill cells left out".encode()
chunk = struct.pack(">I", len(keyword + note)) + b"tEXt" + keyword + note
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + keyword + note) & 0xFFFFFFFF)
header_end = 8 + 4 + 4 + 13 + 4
with open(picture, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
print(f"{picture}: {len(data) + len(chunk)} bytes")
