# GDS of the routed macro: the DEF's wires and pins over the kit's cell and SRAM layouts
import os
import sys

import klayout.db as db

env = os.environ
out = env["OUT"]
top = env["DESIGN_NAME"]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# The DEF is read against the LEF files it was made with. Cells come from
# the kit's layouts alone, never from LEF geometry, so a missing layout
# shows up as an empty cell below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]
config.read_lef_with_def = False
config.map_file = env["GDS_LAYER_MAP"]
config.macro_layout_files = env["GDS_FILES"].split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(f"{out}/final.def", options)
cell = layout.cell(top)
if cell is None:
    fail(f"no top cell {top} in the DEF")

# Every placed cell has a layout of its own
empty = sorted({layout.cell(inst.cell_index).name for inst in cell.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")

# Component names and outlines belong to no mask
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) in {(189, 0), (63, 0)}:
        cell.shapes(layer_index).clear()

# No timestamps, so that a rebuild gives the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(f"{out}/final.gds", save)

# Pins as the decks read them: a shape on the pin datatype and a label
pins = 0
labels = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    shapes = cell.shapes(layer_index)
    if info.datatype == 2:
        pins += shapes.size()
    if info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
instances = sum(1 for _ in cell.each_inst())
print(f"gds: {instances} instances, {pins} pin shapes, {labels} pin labels, "
      f"{len(list(layout.each_cell()))} cells, written to {out}/final.gds")
