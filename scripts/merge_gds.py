# ============================================================================
# merge_gds.py : final DEF streamed out with the kit's cell layouts
# ============================================================================
# klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd gds=OUT -rd top=NAME
#         -rd lefs="A.lef B.lef" -rd layouts="A.gds B.gds"
#         -rd lyt=TECH.lyt -rd map=LAYERS.map
# LEF and map paths are given whole, since a technology file counts them
# from the DEF's folder and drops the vias without an error otherwise.
import re
import sys

import pya

# Cells of the SRAMs' own libraries that are empty by design.
EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# The LEF abstracts give way to the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not EMPTY.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: {len(missing)} cells have no layout, first {missing[:5]}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
merged.write(gds)
print(f"merge_gds: wrote {gds}, {merged.cells()} cells")
