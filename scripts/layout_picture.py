#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw macros and cells of a DEF, coloured by unit, to a PNG")
parser.add_argument("definition", help="DEF written from the flow's database")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=480)
arguments = parser.parse_args()

# Read the DEF with the kit's LEFs and keep the instance names
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
options = db.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_inst_names = True
config.inst_property_name = "name"
options.lefdef_config = config
source = db.Layout()
source.read(arguments.definition, options)
top = source.top_cell()

# Take each master's size from its LEF, since the reader keeps no outline
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = db.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))
                master = None

# Group the instances by unit
groups = [
    ("macro", None, 0xE08020),
    ("integrator", r"u_integrator", 0x203890),
    ("property", r"u_property/", 0x5070D0),
    ("geometry", r"u_geometry/", 0x40A0C0),
    ("burn rate", r"u_burn_rate", 0x30A040),
    ("wall heat", r"u_wall_heat", 0x90C040),
    ("log/exp", r"u_log_exp/", 0x208060),
    ("lane other", r"lanes\[", 0x8080A0),
    ("result", r"u_result", 0xC03030),
    ("sequencer", r"u_sequencer", 0xA040A0),
    ("register port", r"u_regfile|u_host_port", 0xC080C0),
    ("other", r"", 0xB0B0B0),
]
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = [picture.layer(index + 1, 0) for index in range(len(groups))]
outline = picture.layer(100, 0)
cell.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    child = instance.cell
    if child.name not in sizes:
        continue
    box = sizes[child.name].transformed(instance.trans)
    if child.name.startswith("RM_IHPSG13"):
        cell.shapes(layers[0]).insert(box)
        continue
    if child.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if not child.name.startswith("sg13g2"):
        continue
    name = " ".join(str(value) for _, value in source.properties(instance.prop_id)) if instance.prop_id else ""
    for index, (_, pattern, _) in enumerate(groups[1:], start=1):
        if re.search(pattern, name):
            cell.shapes(layers[index]).insert(box)
            break

# Draw the groups in their colours
drawing = arguments.picture + ".gds"
picture.write(drawing)
view = lay.LayoutView()
view.load_layout(drawing, True)
os.remove(drawing)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    if number == 100:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif 1 <= number <= len(groups):
        properties.fill_color = groups[number - 1][2]
        properties.frame_color = groups[number - 1][2]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(arguments.picture, arguments.width, arguments.height)
print(f"layout_picture: wrote {arguments.picture}")
print("layout_picture: colours " + ", ".join(f"{name} #{colour:06x}" for name, _, colour in groups))
