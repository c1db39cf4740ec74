# Floorplan and scan check of the placed macro, run in openroad -python
import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default=f"{env['OUT']}/scan.def",
                    help="floorplan with the scan flops in, before placement")
parser.add_argument("--placed", default=f"{env['OUT']}/repair.def",
                    help="placed and repaired design")
parser.add_argument("--interface", default="doc/interface.rst")
args = parser.parse_args()

misses = []


def check(condition, text):
    print(f"{'ok  ' if condition else 'MISS'} {text}")
    if not condition:
        misses.append(text)


# The placed design, with Liberty for what is sequential
lefs = [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readDef(args.placed)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
sequential = {m.getName() for lib in db.getLibs() for m in lib.getMasters()
              if not m.isBlock() and design.isSequential(m) and m.getName() != env["CLOCK_GATE_CELL"]}
buffers = {m.getName() for lib in db.getLibs() for m in lib.getMasters()
           if not m.isBlock() and (design.isBuffer(m) or design.isInverter(m))}

# The floorplan stage in a database of its own
floorplan_db = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(floorplan_db, lef)
odb.read_def(floorplan_db.getTech(), args.floorplan)
floorplan = floorplan_db.getChip().getBlock()


def um(value):
    return value / dbu


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


# Outline
core = floorplan.getCoreArea()
core_width = um(core.dx())
core_height = um(core.dy())
used = sum(area(inst) for inst in floorplan.getInsts())
utilization = 100 * used / (core_width * core_height)
target = float(env["CORE_UTILIZATION"])
check(abs(utilization - target) <= 0.5,
      f"utilization at the floorplan stage {utilization:.2f}%, target {target}%")
ratio = core_height / core_width
check(abs(ratio / float(env["CORE_ASPECT_RATIO"]) - 1) <= 0.005,
      f"core {core_width:.2f} x {core_height:.2f} um, height/width {ratio:.4f}")


def edges(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


check(edges(block.getDieArea()) == edges(floorplan.getDieArea()) and edges(block.getCoreArea()) == edges(core),
      "the placed design keeps the floorplan's die and core")

# SRAM column, from south to north: name, side that the pins face
COLUMN = [
    ("combined_mem[0]", "N"), ("combined_mem[1]", "S"),
    ("segment_mem[0]", "N"), ("segment_mem[1]", "S"),
    ("segment_mem[2]", "N"), ("segment_mem[3]", "S"),
]
halo = float(env["MACRO_PLACE_HALO"])
channel = float(env["MACRO_PLACE_CHANNEL"])
row_height = um(next(row.getSite().getHeight() for row in block.getRows()))
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"(segment_mem|combined_mem)\[(\d+)\]", inst.getName().replace("\\", ""))
        macros[f"{match.group(1)}[{match.group(2)}]" if match else inst.getName()] = inst
check(sorted(macros) == sorted(name for name, _ in COLUMN),
      f"six SRAMs found by name: {sorted(macros)}")


def pin_side(inst):
    # Sides in the master's own frame, then flipped where the orientation
    # mirrors the macro top to bottom
    master = inst.getMaster()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.yMin() == 0:
                    sides.add("S")
                elif shape.yMax() == master.getHeight():
                    sides.add("N")
                else:
                    sides.add("other")
    if inst.getOrient() in ("MX", "R180"):
        sides = {{"S": "N", "N": "S"}.get(side, side) for side in sides}
    return sides


if sorted(macros) == sorted(name for name, _ in COLUMN):
    core_centre = (core.xMin() + core.xMax()) / 2
    for name, side in COLUMN:
        inst = macros[name]
        orient = inst.getOrient()
        check(orient in ("R0", "MX", "MY", "R180"), f"{name} is {orient}, not turned by 90 degrees")
        check(pin_side(inst) == {side}, f"{name} ({orient}) has its pins on {sorted(pin_side(inst))}, wanted {side}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        box = inst.getBBox()
        check(abs((box.xMin() + box.xMax()) / 2 - core_centre) <= dbu, f"{name} is centred on the core")
        halo_box = inst.getHalo()
        halos = [um(v) for v in (halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax())] \
            if halo_box else [0, 0, 0, 0]
        check(min(halos) >= halo, f"{name} halo {halos} um, at least {halo}")
    top = macros[COLUMN[-1][0]].getBBox()
    check(core.yMax() - top.yMax() <= row_height * dbu, "the column stands at the north edge of the core")
    for (lower, lower_side), (upper, upper_side) in zip(COLUMN, COLUMN[1:]):
        gap = um(macros[upper].getBBox().yMin() - macros[lower].getBBox().yMax())
        if (lower_side, upper_side) == ("N", "S"):
            check(channel <= gap < channel + row_height, f"channel between {lower} and {upper} {gap:.2f} um")
        else:
            check(gap >= 2 * halo, f"back-to-back gap between {lower} and {upper} {gap:.2f} um")

    # No cell inside a macro or its halo
    keepouts = []
    for inst in macros.values():
        box = inst.getBBox()
        margin = int(round(halo * dbu))
        keepouts.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(inst.getName())
                break
    check(not intruders, f"no cell within the macros' keep-outs ({len(intruders)} found, {intruders[:3]})")

# Pins: the south order comes from the interface description's table
with open(args.interface) as text:
    lines = text.read().splitlines()
start = lines.index("South edge pin order")
rules = [i for i in range(start, len(lines)) if lines[i].startswith("====")][:3]
rows = []
for line in lines[rules[1] + 1:rules[2]]:
    if re.match(r"^\d+\s", line):
        rows.append(line)
    elif line.strip():
        rows[-1] += " " + line.strip()

bterms = {b.getName(): b for b in block.getBTerms()}


def bits(name):
    if name in bterms:
        return [name]
    found = {int(m.group(1)): pin for pin in bterms
             for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m}
    return [found[index] for index in sorted(found)]


expected = []
for row in rows:
    names = [n for n in re.findall(r"``([^`]+)``", row) if "[" not in n]
    if "interleaved" in row:
        expected += [pin for group in zip(*(bits(n) for n in names)) for pin in group]
    else:
        for name in names:
            expected += bits(name)


def pin_box(name):
    box = None
    for bpin in bterms[name].getBPins():
        for shape in bpin.getBoxes():
            box = shape
    return box


die = block.getDieArea()
placed_pins = {name: pin_box(name) for name in bterms}
unplaced = [name for name, box in placed_pins.items() if box is None]
check(not unplaced, f"every port has a pin ({len(unplaced)} without)")
south = sorted((name for name, box in placed_pins.items() if box and box.yMin() == die.yMin()),
               key=lambda name: placed_pins[name].xMin())
check(south == expected, f"south edge holds {len(south)} pins in the order of the interface description"
      f" ({len(expected)} listed)")
if south != expected:
    first = next((i for i, (a, b) in enumerate(zip(south, expected)) if a != b), min(len(south), len(expected)))
    print(f"     first difference at {first}: {south[first:first + 3]} against {expected[first:first + 3]}")
centre = (die.xMin() + die.xMax()) / 2
for name in ("clk", "rst_n"):
    box = placed_pins.get(name)
    if box:
        offset = um((box.xMin() + box.xMax()) / 2 - centre)
        check(abs(offset) <= 0.01 * um(die.dx()), f"{name} at {offset:+.2f} um from the middle of the south edge")
for suffix in ("polarity", "pulse", "segment_sync", "packet_sync"):
    west = placed_pins.get(f"west_{suffix}")
    east = placed_pins.get(f"east_{suffix}")
    if west is None or east is None:
        check(False, f"west_{suffix} and east_{suffix} are placed")
        continue
    check(west.xMin() == die.xMin(), f"west_{suffix} on the west edge")
    check(east.xMax() == die.xMax(), f"east_{suffix} on the east edge")
    check(west.yMin() == east.yMin() and west.yMax() == east.yMax(),
          f"west_{suffix} and east_{suffix} at the same offset, {um(west.yMin()):.2f} and {um(east.yMin()):.2f} um")
    check(um(west.yMin() - die.yMin()) <= 0.25 * um(die.dy()), f"west_{suffix} low on the edge")

# Layers: signals on Metal1 to Metal5, nothing on TopMetal2
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = layers[:layers.index("Metal5") + 1]
check(env["MIN_ROUTING_LAYER"] in allowed and env["MAX_ROUTING_LAYER"] == "Metal5",
      f"signal layers {env['MIN_ROUTING_LAYER']} to {env['MAX_ROUTING_LAYER']}, within {allowed[0]} to Metal5")
signal_pin_layers = {shape.getTechLayer().getName() for name, bterm in bterms.items()
                     if bterm.getSigType() not in ("POWER", "GROUND")
                     for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
check(signal_pin_layers <= set(allowed), f"signal pins on {sorted(signal_pin_layers)}")
top_metal_2 = [net.getName() for net in block.getNets()
               for swire in net.getSWires() for wire in swire.getWires()
               if wire.getTechLayer() and wire.getTechLayer().getName() == "TopMetal2"]
top_metal_2 += [name for name, bterm in bterms.items()
                for bpin in bterm.getBPins() for shape in bpin.getBoxes()
                if shape.getTechLayer().getName() == "TopMetal2"]
check(not top_metal_2, f"nothing on TopMetal2 ({len(top_metal_2)} shapes)")

# Scan: every flop is a scan flop on the scan enable, in both databases
enable_pin = env["SCAN_ENABLE_PIN"]
data_pin = env["SCAN_DATA_PIN"]
enable_port = env["SCAN_ENABLE_PORT"]


def from_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if any(bterm.getName() == enable_port for bterm in net.getBTerms()):
            return True
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in buffers:
            return False
        inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


for label, where in (("floorplan", floorplan), ("placed", block)):
    flops = [inst for inst in where.getInsts() if inst.getMaster().getName() in sequential]
    plain = [inst.getName() for inst in flops if inst.getMaster().findMTerm(enable_pin) is None]
    check(flops and not plain, f"{label}: {len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    unenabled = [inst.getName() for inst in flops if inst.getMaster().findMTerm(enable_pin) is not None
                 and not from_port(inst.findITerm(enable_pin))]
    check(not unenabled, f"{label}: every scan flop's {enable_pin} comes from {enable_port} ({len(unenabled)} not)")
    open_data = [inst.getName() for inst in flops if inst.getMaster().findMTerm(data_pin) is not None
                 and inst.findITerm(data_pin).getNet() is None]
    check(not open_data, f"{label}: every scan flop's {data_pin} is connected ({len(open_data)} open)")

print(f"check_floorplan: {len(misses)} misses")
sys.exit(1 if misses else 0)
