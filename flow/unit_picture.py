"""Picture of a placed bsync with cells coloured by unit and the macros outlined.

Usage: unit_picture.py DEF NETLIST PNG WIDTH LEF...

Cells get the unit that flow/size_report.py gives them from the netlist, so
buffers and repair cells take the unit of the registers they feed. Cells of
no unit (clock tree, port logic) are grey. Macros are drawn as dark frames
with a light fill.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_report  # noqa: E402

def_file, netlist, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
lef_files = sys.argv[5:]

# Cell sizes from the LEFs
sizes = {}
blocks = set()
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "CLASS" and name and words[1] == "BLOCK":
            blocks.add(name)
        elif words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

# Placed components from the DEF
text = open(def_file).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_micron for v in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section)

# Units
cells = size_report.read_cells(netlist)
units = size_report.attribute(cells)
names = sorted(set(units.values()))
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#bfef45", "#469990", "#9a6324", "#800000", "#000075"]
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(names)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bsync")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(names)}
other_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
top.shapes(die_layer).insert(db.DBox(*die))

for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = float(x) / units_per_micron
    y0 = float(y) / units_per_micron
    box = db.DBox(x0, y0, x0 + w, y0 + h)
    if master in blocks:
        top.shapes(macro_layer).insert(box)
    elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        continue
    else:
        top.shapes(layers.get(units.get(name), other_layer)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "bsync"
view.max_hier()


def add(layer, fill, frame, dither=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
add(die_layer, "#ffffff", "#000000", 1)
for unit in names:
    add(layers[unit], colours[unit], colours[unit])
add(other_layer, "#9e9e9e", "#9e9e9e")
add(macro_layer, "#d8d8d8", "#202020")
view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(png_file, width, height)

for unit in names:
    print(f"{unit} {colours[unit]}")
print("no unit #9e9e9e, macros #d8d8d8 framed")
