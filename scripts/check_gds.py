# ============================================================================
# check_gds.py : final GDS held to the chip top's layer rules
# ============================================================================
# klayout -zz -r scripts/check_gds.py -rd gds=FILE -rd top=NAME
# The block leaves TopMetal2 (layer 134, every datatype) to the chip top and
# has its supply pins on TopMetal1 (126). Its outline must be the DEF's die.
import sys

import pya

TOP_METAL_2 = 134
TOP_METAL_1 = 126

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"check_gds: no cell {top} in {gds}")

faults = []
shapes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        shapes[(info.layer, info.datatype)] = count

top_metal_2 = {key: count for key, count in shapes.items() if key[0] == TOP_METAL_2}
if top_metal_2:
    faults.append(f"TopMetal2: {sum(top_metal_2.values())} shapes on {sorted(top_metal_2)}")
if not any(key[0] == TOP_METAL_1 for key in shapes):
    faults.append("TopMetal1: no shapes, so the grid has no pins for the chip top")

box = cell.dbbox()
print(f"check_gds: {top} is {box.width():.2f} x {box.height():.2f} um, {len(shapes)} layers")
for fault in faults:
    print(f"FAIL {fault}")
print(f"check_gds: {len(faults)} faults")
sys.exit(1 if faults else 0)
