# Deliberate test bug: puts a Metal3 square under the minimum width across the second seam of the row's GDS
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="row GDS of the copy, rewritten in place")
parser.add_argument("--top", default="sts_che_row")
parser.add_argument("--seam-x-um", type=float, default=2897.28)
parser.add_argument("--y-um", type=float, default=905.0)
parser.add_argument("--size-um", type=float, default=0.1)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
metal3 = layout.layer(30, 0)
half = args.size_um / 2
top.shapes(metal3).insert(db.DBox(args.seam_x_um - half, args.y_um - half, args.seam_x_um + half, args.y_um + half))

damaged = f"{args.gds}.damaged.gds"
layout.write(damaged)
os.replace(damaged, args.gds)
print(f"seam_sliver: {args.size_um} um Metal3 square at ({args.seam_x_um}, {args.y_um}) in {args.gds}")
