import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# CELL SIZES
sizes = {}
for name in os.listdir(os.path.join(platform, "lef")):
    if name.endswith(".lef"):
        macro = None
        for line in open(os.path.join(platform, "lef", name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# UNITS AND COLOURS
units = [
    ("u_pass", "#9e9e9e"),
    ("g_lane[0]", "#1f77b4"),
    ("g_lane[1]", "#2ca02c"),
    ("g_lane[2]", "#17becf"),
    ("g_lane[3]", "#bcbd22"),
    ("u_window", "#d62728"),
    ("u_ctrl", "#ff7f0e"),
    ("u_dirty", "#8c564b"),
    ("u_inval", "#9467bd"),
    ("u_cfg", "#e377c2"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pme")
other_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]

# DEF
units_per_micron = 1000.0
in_components = False
pending = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units_per_micron = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        top.shapes(die_layer).insert(db.DBox(numbers[0] / units_per_micron, numbers[1] / units_per_micron, numbers[2] / units_per_micron, numbers[3] / units_per_micron))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    elif in_components:
        if line.lstrip().startswith("-"):
            words = line.split()
            pending = (words[1].replace("\\", ""), words[2])
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if placed and pending:
            name, master = pending
            x = float(placed.group(1)) / units_per_micron
            y = float(placed.group(2)) / units_per_micron
            width, height = sizes.get(master, (0.0, 0.0))
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            if master.startswith("fake"):
                top.shapes(macro_layer).insert(box)
            else:
                layer = other_layer
                for index, (prefix, colour) in enumerate(units):
                    if name.startswith(prefix):
                        layer = unit_layers[index]
                        break
                top.shapes(layer).insert(box)
            pending = None

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top


def show(layer, colour, frame=None, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show(other_layer, "#dddddd")
for layer, (prefix, colour) in zip(unit_layers, units):
    show(layer, colour)
show(macro_layer, "#000000", pattern=1)
show(die_layer, "#000000", pattern=1)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 580)
