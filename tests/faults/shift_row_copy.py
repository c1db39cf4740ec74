# Deliberate test bug: moves one copy of the row's GDS by a grid step, so that its rails miss the neighbours'
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="row GDS of the copy, rewritten in place")
parser.add_argument("--copy", default="sts_che")
parser.add_argument("--top", default="sts_che_row")
parser.add_argument("--index", type=int, default=1, help="copy counted from the west")
parser.add_argument("--dy-um", type=float, default=0.005)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
copy = layout.cell(args.copy)
instances = sorted((inst for inst in top.each_inst() if inst.cell_index == copy.cell_index()),
                   key=lambda inst: inst.trans.disp.x)
moved = instances[args.index]
step = round(args.dy_um / layout.dbu)
moved.transform(db.Trans(0, step))

written = args.gds + ".fault.gds"
layout.write(written)
os.replace(written, args.gds)
print(f"copy {args.index} of {args.top} moved north by {step * layout.dbu:.3f} um to {moved.trans}")
