# Where each clock gate stands against its bank, run in openroad -python
import argparse
import os
import statistics
import sys

import odb
from openroad import Design, Tech

env = os.environ
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
gate_cell = env["CLOCK_GATE_CELL"]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / microns, (box.yMin() + box.yMax()) / 2 / microns)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_input_net(inst):
    iterm = inst.findITerm(env["SCAN_CLOCK_PIN"])
    return iterm.getNet() if iterm is not None else None


def is_repeater(inst):
    master = inst.getMaster()
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
    return not master.isSequential() and len(outputs) == 1 and len(inputs) == 1 and master.getName() != gate_cell


# The cells below a gate: repeaters of its own tree down to the registers
# and SRAM clock pins that it clocks, and any gate further down
def walk(net, repeaters, sinks, gates):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName() == gate_cell:
            gates.append(inst)
        elif is_repeater(inst):
            repeaters.append(inst)
            below = output_net(inst)
            if below is not None:
                walk(below, repeaters, sinks, gates)
        else:
            sinks.append(inst)


# The repeaters above a gate, up to the port
def depth_above(inst):
    count = 0
    net = clock_input_net(inst)
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        driver = drivers[0].getInst()
        if not is_repeater(driver) and driver.getMaster().getName() != gate_cell:
            break
        count += 1
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet() if inputs else None
    return count


gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == gate_cell), key=lambda i: i.getName())
if not gates:
    sys.exit(f"clock_gates: no {gate_cell} in {args.def_file}")

rows = []
for gate in gates:
    net = output_net(gate)
    repeaters, sinks, inner = [], [], []
    if net is not None:
        walk(net, repeaters, sinks, inner)
    gx, gy = center(gate)
    if sinks:
        points = [center(sink) for sink in sinks]
        cx = statistics.fmean(x for x, _ in points)
        cy = statistics.fmean(y for _, y in points)
        spread = max(abs(x - cx) + abs(y - cy) for x, y in points)
        distance = abs(gx - cx) + abs(gy - cy)
    else:
        spread = distance = float("nan")
    rows.append((gate.getName(), len(sinks), len(repeaters), len(inner), depth_above(gate), distance, spread))

with open(args.report, "w") as report:
    report.write("gate\tsinks\trepeaters below\tgates below\trepeaters above\tdistance to bank um\tbank radius um\n")
    for name, sinks, repeaters, inner, above, distance, spread in rows:
        report.write(f"{name}\t{sinks}\t{repeaters}\t{inner}\t{above}\t{distance:.1f}\t{spread:.1f}\n")

empty = [row[0] for row in rows if row[1] == 0 and row[3] == 0]
outside = [row for row in rows if row[1] and row[5] > row[6]]
print(f"clock gates: {len(rows)}, clocking {sum(row[1] for row in rows)} sinks through {sum(row[2] for row in rows)} repeaters below them")
print(f"clock gates: distance to the bank's centre, median {statistics.median(row[5] for row in rows if row[1]):.1f} um, "
      f"largest {max(row[5] for row in rows if row[1]):.1f} um")
print(f"clock gates: repeaters above a gate, {min(row[4] for row in rows)} to {max(row[4] for row in rows)}")
print(f"clock gates: {len(rows) - len(outside)} stand within their bank's radius, {len(outside)} outside")
for name, sinks, _, _, _, distance, spread in outside:
    print(f"clock gates: outside {name} stands {distance:.1f} um from the centre of its {sinks} sinks (radius {spread:.1f} um)")
for name in empty:
    print(f"clock gates: FAIL {name} clocks nothing")
sys.exit(1 if empty else 0)
