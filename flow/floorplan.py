# Outline, SRAM column, pins and blockages of sts_che, run in openroad -python
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
top = env["DESIGN_NAME"]
out = env["OUT"]

# South edge from west to east, as in the interface description. A pair
# of names is interleaved bit by bit.
SOUTH_EDGE = [
    "bist_rdata", "bist_mask", "bist_wdata", "bist_addr", "bist_select",
    "bist_men", "bist_wen", "bist_ren", "bist_en",
    "cfg_rdata", "cfg_wdata", "cfg_addr", "cfg_write", "cfg_req", "cfg_ack",
    "reg_clk", "reg_rst_n",
    "test_mode", "scan_en", "scan_in", "scan_out",
    "clk", "rst_n",
    ("sample_i", "sample_q"),
    "readout_ready", "readout_valid", "readout_last", "readout_data",
]
MIDDLE = ["clk", "rst_n"]
SIDE_SIGNALS = ["polarity", "pulse", "segment_sync", "packet_sync"]

# SRAM column from south to north: instance, pin side, gap below it
COLUMN = [
    ("combined_mem[0]", "N", None),
    ("combined_mem[1]", "S", "channel"),
    ("segment_mem[0]", "N", "halos"),
    ("segment_mem[1]", "S", "channel"),
    ("segment_mem[2]", "N", "halos"),
    ("segment_mem[3]", "S", "channel"),
]


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


# Design
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{out}/synth.v")
design.link(top)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
site = next(s for lib in db.getLibs() for s in lib.getSites() if s.getName() == env["PLACE_SITE"])
site_width = to_um(site.getWidth())
row_height = to_um(site.getHeight())

# Cell area, every flop at the area of its scan twin
twins = dict(pair.split(":") for pair in env["SCAN_FLOP_MAP"].split())
cell_area = 0.0
macro_area = 0.0
flops = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        macro_area += to_um(master.getWidth()) * to_um(master.getHeight())
        continue
    if design.isSequential(master) and master.getName() != env["CLOCK_GATE_CELL"]:
        if master.getName() not in twins:
            fail(f"flop {inst.getName()} ({master.getName()}) has no scan twin")
        master = masters[twins[master.getName()]]
        flops += 1
    cell_area += to_um(master.getWidth()) * to_um(master.getHeight())

# Core and die, on whole sites and rows
utilization = float(env["CORE_UTILIZATION"]) / 100
aspect = float(env["CORE_ASPECT_RATIO"])
core_area = (cell_area + macro_area) / utilization
core_width = math.ceil(math.sqrt(core_area / aspect) / site_width) * site_width
core_height = math.ceil(aspect * core_width / row_height) * row_height

# From the RTL freeze on the core is fixed, so later netlists keep the
# outline that the chip has placed.
if env.get("CORE_WIDTH") and env.get("CORE_HEIGHT"):
    core_width = float(env["CORE_WIDTH"])
    core_height = float(env["CORE_HEIGHT"])
margin = float(env["CORE_MARGIN"])
margin_x = math.ceil(margin / site_width) * site_width
margin_y = math.ceil(margin / row_height) * row_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
design.evalTclString(
    f"initialize_floorplan -site {env['PLACE_SITE']}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")

# Tracks on the cells' grid up to the top signal layer, the kit's above it
pitch_x = float(env["TRACK_PITCH_X"])
pitch_y = float(env["TRACK_PITCH_Y"])
above_signals = False
for layer in db.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    if above_signals:
        design.evalTclString(f"make_tracks {layer.getName()}")
    else:
        design.evalTclString(f"make_tracks {layer.getName()} -x_pitch {pitch_x} -y_pitch {pitch_y} -x_offset 0 -y_offset 0")
    above_signals = above_signals or layer.getName() == env["MAX_ROUTING_LAYER"]

# SRAM column. In R0 the signal pins of both SRAMs lie on the bottom edge,
# so a macro whose pins face north is mirrored about the x axis.
found = {}
for inst in macros:
    match = re.search(r"(segment_mem|combined_mem)\[(\d+)\]", inst.getName().replace("\\", ""))
    if not match:
        fail(f"macro {inst.getName()} has no place in the column")
    key = f"{match.group(1)}[{match.group(2)}]"
    if key in found:
        fail(f"two macros for {key}")
    found[key] = inst
if sorted(found) != sorted(name for name, _, _ in COLUMN):
    fail(f"the column expects {[name for name, _, _ in COLUMN]}, the netlist has {sorted(found)}")


def pin_edge(master):
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() == 0:
                    edges.add("S")
                elif box.yMax() == master.getHeight():
                    edges.add("N")
                else:
                    edges.add("other")
    if len(edges) != 1 or "other" in edges:
        fail(f"{master.getName()} has signal pins on {sorted(edges)}, not along one long edge")
    return edges.pop()


halo = float(env["MACRO_PLACE_HALO"])
channel = math.ceil(float(env["MACRO_PLACE_CHANNEL"]) / row_height) * row_height
core_x0 = margin_x
core_y0 = margin_y
core_y1 = margin_y + core_height


def row_below(y):
    return core_y0 + math.floor((y - core_y0) / row_height + 1e-9) * row_height


def snap_site(x):
    return core_x0 + round((x - core_x0) / site_width) * site_width


# Build the column from the north edge down. The edge that faces a channel
# sits on a row boundary, so the channel holds whole rows.
placed = {}
top_edge = core_y1
for name, pins, gap in reversed(COLUMN):
    inst = found[name]
    master = inst.getMaster()
    width = to_um(master.getWidth())
    height = to_um(master.getHeight())
    own_edge = pin_edge(master)
    orient = "R0" if own_edge == pins else "MX"
    if pins == "S":
        y = row_below(top_edge - height)
    else:
        y = row_below(top_edge) - height
    x = snap_site(core_x0 + (core_width - width) / 2)
    placed[name] = (x, y, width, height, orient)
    if gap == "channel":
        top_edge = y - channel
    elif gap == "halos":
        top_edge = y - 2 * halo
    else:
        top_edge = y

south_band = placed["combined_mem[0]"][1] - halo - core_y0
if south_band < 0.2 * core_height:
    fail(f"the SRAM column leaves a south band of {south_band:.1f} um")

for name, (x, y, width, height, orient) in placed.items():
    inst = found[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (to_dbu(x), to_dbu(y)):
        inst.setLocation(2 * to_dbu(x) - box.xMin(), 2 * to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo))

# Rows under the macros and their halos go, so the halos keep all cells out.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Read registers stand in the channel rows next to the DOUT pins, in the
# order of their pins, so that the SRAM read path keeps its wire short.
# They are sized as the scan twins that replace them later.
def read_registers(inst):
    found_flops = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for load in net.getITerms():
            flop = load.getInst()
            if load.isInputSignal() and flop.getName() in flop_names and load.getMTerm().getName() == "D":
                found_flops.append((iterm.getBBox().xCenter(), flop))
    return sorted(found_flops, key=lambda pair: pair[0])


flop_names = {inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.getMaster().getName() in twins}
pinned = 0
for name, pins, _ in COLUMN:
    inst = found[name]
    box = inst.getBBox()
    registers = read_registers(inst)
    if not registers:
        fail(f"{name} has no read registers at its DOUT pins")
    if pins == "N":
        rows = sorted((r for r in block.getRows() if r.getBBox().yMin() >= box.yMax() + to_dbu(halo)),
                      key=lambda r: r.getBBox().yMin())
    else:
        rows = sorted((r for r in block.getRows() if r.getBBox().yMax() <= box.yMin() - to_dbu(halo)),
                      key=lambda r: -r.getBBox().yMin())
    rows = [r for r in rows if r.getBBox().xMin() <= box.xMin() and r.getBBox().xMax() >= box.xMax()]
    widths = [masters[twins[flop.getMaster().getName()]].getWidth() for _, flop in registers]
    count = math.ceil(sum(widths) / (0.7 * (box.xMax() - box.xMin())))
    for row_index in range(count):
        row = rows[row_index]
        step = row.getSite().getWidth()
        origin = row.getBBox().xMin()
        end = origin
        for (pin_x, flop), width in list(zip(registers, widths))[row_index::count]:
            x = origin + max(round((pin_x - width / 2 - origin) / step) * step, end - origin)
            if x + width > row.getBBox().xMax():
                fail(f"the read registers of {name} do not fit in the channel")
            flop.setOrient(row.getOrient())
            flop.setLocation(x, row.getBBox().yMin())
            flop.setPlacementStatus("FIRM")
            end = x + width
            pinned += 1

# The gap between two back-to-back macros is all halo: block it outright.
for (lower, _, _), (upper, _, gap) in zip(COLUMN, COLUMN[1:]):
    if gap != "halos":
        continue
    x0 = min(placed[lower][0], placed[upper][0]) - halo
    x1 = max(placed[lower][0] + placed[lower][2], placed[upper][0] + placed[upper][2]) + halo
    y0 = placed[lower][1] + placed[lower][3]
    y1 = placed[upper][1]
    odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))

# Pins
bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bits(name):
    if name in bterms:
        return [name]
    found_bits = {}
    for pin in bterms:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
        if match:
            found_bits[int(match.group(1))] = pin
    if not found_bits:
        fail(f"no port {name}")
    return [found_bits[index] for index in sorted(found_bits)]


south = []
for entry in SOUTH_EDGE:
    if isinstance(entry, tuple):
        pairs = [bits(name) for name in entry]
        if len({len(p) for p in pairs}) != 1:
            fail(f"{entry} differ in width")
        south.extend(pin for group in zip(*pairs) for pin in group)
    else:
        south.extend(bits(entry))
west = [f"west_{signal}" for signal in SIDE_SIGNALS]
east = [f"east_{signal}" for signal in SIDE_SIGNALS]
listed = south + west + east
missing = sorted(set(bterms) - set(listed))
extra = sorted(set(listed) - set(bterms))
if missing or extra or len(listed) != len(set(listed)):
    fail(f"pin lists and ports differ: missing {missing}, unknown {extra}")


def pin_size(layer_name):
    layer = db.getTech().findLayer(layer_name)
    width = to_um(layer.getWidth())
    length = max(2 * width, layer.getArea() / width)
    return width, math.ceil(length / 0.01) * 0.01


def place(pin, layer, x, y):
    width, length = pin_size(layer)
    size = f"{width} {length}" if layer == env["IO_PLACER_V"] else f"{length} {width}"
    design.evalTclString(
        f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
        f" -pin_size {{{size}}} -force_to_die_boundary")


# South edge: clk and rst_n stand at the middle, the rest spread evenly on
# tracks on either side of them.
vertical_pitch = pitch_x
keepout = float(env["IO_CORNER_KEEPOUT"])
middle = south.index(MIDDLE[0])
if south[middle:middle + len(MIDDLE)] != MIDDLE:
    fail(f"{MIDDLE} are not together in the south edge order")
west_part = south[:middle]
east_part = south[middle + len(MIDDLE):]
centre = round(die_width / 2 / vertical_pitch) * vertical_pitch
positions = {}
for offset, pin in enumerate(MIDDLE):
    positions[pin] = centre + offset * 2 * vertical_pitch
span_west = (keepout, centre - 4 * vertical_pitch)
span_east = (positions[MIDDLE[-1]] + 4 * vertical_pitch, die_width - keepout)
for part, (start, end), flush_east in ((west_part, span_west, True), (east_part, span_east, False)):
    step = math.floor((end - start) / max(len(part) - 1, 1) / vertical_pitch) * vertical_pitch
    if step < 2 * vertical_pitch:
        fail(f"{len(part)} pins do not fit between {start:.1f} and {end:.1f} um")
    first = end - step * (len(part) - 1) if flush_east else start
    first = math.ceil(first / vertical_pitch) * vertical_pitch
    for index, pin in enumerate(part):
        positions[pin] = first + index * step
for pin in south:
    place(pin, env["IO_PLACER_V"], positions[pin], 0)

# West and east pins at the same heights, so that a copy abuts the next
side_offset = float(env["IO_SIDE_OFFSET"])
side_pitch = float(env["IO_SIDE_PITCH"])
for index, signal in enumerate(SIDE_SIGNALS):
    y = round((side_offset + index * side_pitch) / pitch_y) * pitch_y
    place(f"west_{signal}", env["IO_PLACER_H"], 0, y)
    place(f"east_{signal}", env["IO_PLACER_H"], die_width, y)

# Report
core_used = cell_area + macro_area
print(f"outline {die_width:.2f} x {die_height:.2f} um, die area {die_width * die_height / 1e6:.4f} mm2")
print(f"core {core_width:.2f} x {core_height:.2f} um ({core_height / core_width:.4f} height/width),"
      f" core area {core_width * core_height / 1e6:.4f} mm2")
print(f"cells {cell_area / 1e6:.4f} mm2 with {flops} flops at scan area, SRAMs {macro_area / 1e6:.4f} mm2")
print(f"utilization {100 * core_used / (core_width * core_height):.2f}%")
for name, _, _ in COLUMN:
    x, y, width, height, orient = placed[name]
    print(f"macro {name} {found[name].getName()} at ({x:.2f}, {y:.2f}) {orient}")
print(f"south band {south_band:.1f} um, channels {channel:.2f} um, {pinned} read registers at the DOUT pins")

design.writeDef(f"{out}/floorplan.def")
