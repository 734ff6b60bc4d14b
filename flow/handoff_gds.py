"""Hand-off GDS read back in KLayout: one top cell, the abstract's outline,
the platform's metal and via layers, a label on every pin, and a layout in
every cell but the SRAM models, which have none in the kit.

usage: handoff_gds.py GDS TOP LEF TECH
"""

import re
import sys

import klayout.db as db

gds_file, top, lef_file, tech_file = sys.argv[1:5]
failures = []

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"FAIL {gds_file} does not load: {error}")
    sys.exit(1)

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL top cells {tops}, expected [{top}]")
    sys.exit(1)
top_cell = layout.cell(top)

# Outline against the abstract
with open(lef_file) as lef:
    lef_text = lef.read()
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef_text)
pins = [name for name in re.findall(r"^  PIN (\S+)$", lef_text, re.M) if name not in ("VDD", "VSS")]
box = top_cell.dbbox()
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    failures.append(f"extent {box} against the abstract's 0,0;{width},{height}")

# Layers of the platform's map
with open(tech_file) as tech:
    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", tech.read(), re.S).group(1)
mapped = dict(re.findall(r"'([A-Za-z0-9_.]+) : (\d+/\d+)'", layer_map))
required = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(0, 9)] + ["M4.PIN", "M5.PIN", "M9.PIN"]
present = []
for name in required:
    layer, datatype = (int(part) for part in mapped[name].split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None or all(cell.shapes(index).is_empty() for cell in layout.each_cell()):
        failures.append(f"no shapes on {name} ({layer}/{datatype})")
    else:
        present.append(name)

# A label on every signal pin, in the top cell
labels = set()
for name, number in mapped.items():
    if name.endswith(".PIN") or name.endswith(".LABEL"):
        layer, datatype = (int(part) for part in number.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top_cell.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
missing = [name for name in pins if name not in labels]
if missing:
    failures.append(f"{len(missing)} pins without a label, {missing[:5]} ...")

# Cells with a layout
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    failures.append(f"cells without a layout: {empty[:5]}")
srams = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram"))

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"gds: {layout.cells()} cells, layers {' '.join(present)}, {len(labels)} labels; "
      f"SRAM cells without layout: {' '.join(srams)}")
print(f"PASS gds: top cell {top}, {box.width():.3f} x {box.height():.3f} um, every pin labelled")
