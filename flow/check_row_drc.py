# Kit DRC deck on windows of the merged row GDS: each seam and the row's edges
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="sts_che_row")
parser.add_argument("--copy", default="sts_che")
parser.add_argument("--out", required=True)
parser.add_argument("--half-width", type=float, default=20.0, help="um on each side of a seam or edge")
parser.add_argument("--margin", type=float, default=2.0, help="um kept clear of a cut window edge")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--windows", nargs="*", help="run these windows only")
args = parser.parse_args()

deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"check_row_drc: FAIL {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no top cell {args.top} in {args.gds}")
copy = layout.cell(args.copy)
if copy is None:
    fail(f"no copy cell {args.copy} in {args.gds}")
dbu = layout.dbu
row = top.bbox()
copy_width = copy.bbox().width()
seams = sorted({inst.trans.disp.x for inst in top.each_inst()
                if inst.cell_index == copy.cell_index() and inst.trans.disp.x > row.left})
if len(seams) != 3:
    fail(f"expected 3 seams, found {len(seams)} at x = {[x * dbu for x in seams]}")

# Windows: a strip across each seam and one along each edge of the row
half = round(args.half_width / dbu)
windows = {f"seam_{index}": db.Box(x - half, row.bottom, x + half, row.top) for index, x in enumerate(seams)}
windows["west"] = db.Box(row.left, row.bottom, row.left + 2 * half, row.top)
windows["east"] = db.Box(row.right - 2 * half, row.bottom, row.right, row.top)
windows["south"] = db.Box(row.left, row.bottom, row.right, row.bottom + 2 * half)
windows["north"] = db.Box(row.left, row.top - 2 * half, row.right, row.top)

if args.windows:
    unknown = [name for name in args.windows if name not in windows]
    if unknown:
        fail(f"no window {', '.join(unknown)}; the windows are {', '.join(windows)}")
    windows = {name: windows[name] for name in args.windows}

# Markers within the margin of a cut edge come from the cut itself
margin = round(args.margin / dbu)


def inner(window):
    return db.Box(window.left + (margin if window.left > row.left else 0),
                  window.bottom + (margin if window.bottom > row.bottom else 0),
                  window.right - (margin if window.right < row.right else 0),
                  window.top - (margin if window.top < row.top else 0))


def marker_box(text):
    kind, _, body = text.partition(":")
    readers = {"box": db.DBox, "polygon": db.DPolygon, "edge-pair": db.DEdgePair, "edge": db.DEdge}
    reader = readers.get(kind.strip())
    if reader is None:
        fail(f"unparsed marker value: {text[:80]}")
    shape = reader.from_s(body.strip())
    return shape if reader is db.DBox else shape.bbox()


total = 0
for name, window in windows.items():
    clipped = layout.dup()
    clip_index = clipped.clip(clipped.cell(args.top).cell_index(), window)
    clip_cell = clipped.cell(clip_index)
    clip_cell.name = f"window_{name}"

    # The deck reports a marker in the cell where it finds it, in that
    # cell's coordinates. A flat window keeps every marker in the row's.
    clip_cell.flatten(True)
    window_gds = out / f"{name}.gds"
    clip_cell.write(str(window_gds))

    run_dir = out / name
    command = [sys.executable, str(deck), f"--path={window_gds}", f"--topcell=window_{name}",
               f"--run_dir={run_dir}", f"--mp={args.threads}", "--no_density"]
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    if not reports:
        fail(f"{name}: the deck wrote no merged report (exit {status}); see {out / (name + '.log')}")

    keep = inner(window)
    found = {}
    cut = 0
    for item in ElementTree.parse(reports[0]).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        where = item.findtext("cell", "").strip("'")
        if where != f"window_{name}":
            fail(f"{name}: marker of {rule} in cell {where}, not in the flat window")
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            fail(f"{name}: marker of {rule} without a shape")
        box = marker_box(values[0])
        marker = db.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))
        if keep.contains(marker.p1) and keep.contains(marker.p2):
            found.setdefault(rule, []).append(marker)
        else:
            cut += 1
    count = sum(len(markers) for markers in found.values())
    total += count
    size = f"{window.width() * dbu:.2f} x {window.height() * dbu:.2f} um"
    print(f"{name}: {size}, {count} violations, {cut} markers at the cut edges set aside")
    for rule, markers in sorted(found.items()):
        first = markers[0]
        print(f"  {rule}: {len(markers)}, first at ({first.left * dbu:.3f}, {first.bottom * dbu:.3f})")

print(f"check_row_drc: {'PASS' if total == 0 else 'FAIL'} {total} violations in {len(windows)} windows")
sys.exit(0 if total == 0 else 1)
