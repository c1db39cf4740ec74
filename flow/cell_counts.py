# Cells of the synthesized netlist by unit, run in openroad -python
import os
import re
from collections import defaultdict

from openroad import Design, Tech

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    tech.readLef(lef)
for lib in env["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{env['OUT']}/synth.v")
design.link(env["DESIGN_NAME"])
block = design.getBlock()


def unit_of(name):
    # The unit is the first module instance on the path
    for part in re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))[:-1]:
        if part.startswith("u_"):
            return part
    return None


kinds = {}


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if name not in kinds:
        if master.isBlock():
            kinds[name] = "macros"
        elif name == env["CLOCK_GATE_CELL"]:
            kinds[name] = "gates"
        elif design.isSequential(master):
            kinds[name] = "flops"
        else:
            kinds[name] = "logic"
    return kinds[name]


units = {}
for inst in block.getInsts():
    units[inst.getName()] = unit_of(inst.getName())

# Logic with a made-up name belongs to the unit of the first register,
# macro or port that its output cone reaches, so walk back from each of
# those through the cells that nobody has claimed yet.
drivers = {}
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            drivers[iterm.getNet().getName()] = inst

starts = [inst for inst in block.getInsts()
          if units[inst.getName()] and kind_of(inst) != "logic"]
starts.sort(key=lambda inst: inst.getName())
for start in starts:
    unit = units[start.getName()]
    pending = [start]
    while pending:
        inst = pending.pop()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            source = drivers.get(net.getName())
            if source and units[source.getName()] is None and kind_of(source) == "logic":
                units[source.getName()] = unit
                pending.append(source)

rows = defaultdict(lambda: defaultdict(float))
for inst in block.getInsts():
    unit = units[inst.getName()] or env["DESIGN_NAME"]
    master = inst.getMaster()
    rows[unit]["cells"] += 1
    rows[unit][kind_of(inst)] += 1
    rows[unit]["area"] += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2

columns = ["cells", "flops", "gates", "logic", "macros", "area"]
lines = ["%-24s %8s %8s %8s %8s %8s %12s" % ("unit", *columns[:-1], "area_um2")]
total = defaultdict(float)
for unit in sorted(rows):
    lines.append("%-24s %8d %8d %8d %8d %8d %12.0f" % (unit, *(rows[unit][c] for c in columns)))
    for c in columns:
        total[c] += rows[unit][c]
lines.append("%-24s %8d %8d %8d %8d %8d %12.0f" % ("total", *(total[c] for c in columns)))
with open(f"{env['OUT']}/synth_units.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
