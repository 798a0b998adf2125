import re
import sys

import pya

# inputs come as klayout -rd name=value
technology_file = globals()["technology"]
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds"].split()
out_file = globals()["out"]
top_name = globals()["top"]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds merge: no cell {top_name} in {def_file}")

# cell layouts
for gds in cell_gds_files:
    layout.read(gds)

# A via that the LEF did not describe is read as an empty cell with a
# warning only, so every via and cell that the top places must hold shapes.
empty = set()
via_count = 0
for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if cell.bbox().empty():
        empty.add(name)
    if re.match(r"(?i)^via", name) or "VIA" in name:
        via_count += instance.size()
vias_in_shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in (21, 25, 35, 45, 55, 65):
        vias_in_shapes += top.shapes(layer_index).size()

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        cell.prune_cell()

layout.write(out_file)
print(f"gds merge: {via_count} via instances and {vias_in_shapes} via shapes in {top_name}")
if empty:
    sys.exit(f"gds merge: {len(empty)} placed cells or vias have no shapes: {' '.join(sorted(empty)[:20])}")
if via_count + vias_in_shapes == 0:
    sys.exit("gds merge: the top holds no vias")
