#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py : layers on which two GDS files differ
# ============================================================================
# Usage: python3 gds_layer_diff.py BASE.gds ECO.gds [--allow L/D ...]
# Every layer of either file is compared by XOR in deep mode, so the cells
# that both files share cost little. Exit 1 when a layer outside --allow
# differs, or when a file can't be read.
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ, as LAYER/DATATYPE")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff.py: {path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = load(args.base)
eco, eco_top = load(args.eco)
layers = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})

store = db.DeepShapeStore()
store.threads = args.threads
changed = []
for layer, datatype in layers:
    regions = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    if count:
        area = difference.area() * base.dbu * base.dbu
        changed.append(f"{layer}/{datatype}")
        print(f"{layer}/{datatype}: {count} polygons differ, {area:.2f} um2")

print(f"layers compared: {len(layers)}, differing: {' '.join(changed) or 'none'}")
outside = [name for name in changed if name not in args.allow]
if outside:
    print(f"FAIL layers outside {' '.join(args.allow) or 'the allowed set'} differ: {' '.join(outside)}")
    sys.exit(1)
print("gds_layer_diff: PASS")
