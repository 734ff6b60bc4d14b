"""GDS of a routed bsync DEF, streamed through the kit's KLayout technology."""

import re
import sys

import klayout.db as db

def_file, gds_file, tech_file, top = sys.argv[1:5]
lef_files = [f for f in sys.argv[5:] if f.endswith(".lef")]
gds_files = [f for f in sys.argv[5:] if f.endswith(".gds")]

# Layer map from the technology, LEFs by absolute path
# The technology names its LEFs relative to the DEF's folder, which would
# lose every via when the DEF lies elsewhere.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")

# Wires as the database draws them, one box a segment
# The reader joins a wire's short end segment to its neighbour ("Joining
# path" warnings) and so drops the half-width extension at the point between
# them, which cuts a few nanometres off the wire's end. Each segment of such a
# path gets back its own extensions.
split_paths = 0
for layer in layout.layer_indexes():
    shapes = top_cell.shapes(layer)
    joined = [shape for shape in shapes.each() if shape.is_path() and shape.path.num_points() > 2]
    for shape in joined:
        path = shape.path
        points = list(path.each_point())
        half = path.width // 2
        last = len(points) - 2
        for i in range(last + 1):
            if points[i] == points[i + 1]:
                continue
            segment = db.Path(points[i:i + 2], path.width,
                              path.bgn_ext if i == 0 else half,
                              path.end_ext if i == last else half)
            shapes.insert(segment, shape.prop_id)
        shapes.erase(shape)
        split_paths += 1

# Cell layouts from the kit's GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# The SRAM models have no layout in the kit, as in the stock flow
allowed_empty = re.compile(r"fakeram.*")
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
errors = []
for cell in output.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed under {top}")
if errors:
    sys.exit("stream: " + "; ".join(errors))

output.write(gds_file)
print(f"stream: {gds_file} with {output.cells()} cells, {split_paths} joined wires split")
