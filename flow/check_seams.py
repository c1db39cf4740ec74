# Metal at the seams of the row's GDS: rails, straps and pass-through pins meet across every seam
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--copy", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Drawn metal (datatype 0) of the layers that cross a seam
LAYERS = {"Metal1": (8, 0), "Metal3": (30, 0), "Metal5": (67, 0)}
WINDOW_UM = 0.5

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
copy = layout.cell(args.copy)
if top is None or copy is None:
    sys.exit(f"seams: no cell {args.top} or {args.copy} in {args.gds}")

# Copies side by side, unturned, each at a multiple of its width
width = copy.bbox().width()
origins = sorted(inst.trans.disp.x for inst in top.each_inst() if inst.cell_index == copy.cell_index())
turned = [inst for inst in top.each_inst() if inst.cell_index == copy.cell_index() and inst.trans.rot != 0]
faults = []
if origins != [index * width for index in range(len(origins))] or turned:
    faults.append(f"copies are not abutted in a row: origins {origins}")
window = int(WINDOW_UM / layout.dbu)
height = top.bbox().height()


def spans(region):
    """Heights covered by the merged region, as sorted (bottom, top) pairs"""
    return sorted((polygon.bbox().bottom, polygon.bbox().top) for polygon in region.merged().each())


for seam in origins[1:]:
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            faults.append(f"no {name} in {args.gds}")
            continue
        # Metal that reaches the seam line from either side, by height
        left_box = db.Box(seam - window, 0, seam, height)
        right_box = db.Box(seam, 0, seam + window, height)
        left = db.Region(top.begin_shapes_rec_touching(index, left_box)) & db.Region(left_box)
        right = db.Region(top.begin_shapes_rec_touching(index, right_box)) & db.Region(right_box)
        left_spans = spans(left & db.Region(db.Box(seam - 1, 0, seam, height)))
        right_spans = spans(right & db.Region(db.Box(seam, 0, seam + 1, height)))
        joined = bool(left_spans) and left_spans == right_spans
        state = f"{len(left_spans)} shapes meet" if joined else \
            f"{len(left_spans)} shapes from the west and {len(right_spans)} from the east do not line up"
        print(f"seam at x = {seam * layout.dbu:.2f} um, {name}: {state}")
        if not joined:
            faults.append(f"{name} at x = {seam * layout.dbu:.2f} um")

for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
