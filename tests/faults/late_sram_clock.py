# Deliberate test bug: hangs one SRAM clock pin behind a chain of delay cells, run in openroad -python
import argparse
import os

import odb

env = os.environ
parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="DEF of the copy, rewritten in place")
parser.add_argument("--pin", default="u_segment_mem[0].u_sram/A_CLK")
parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
parser.add_argument("--count", type=int, default=1)
args = parser.parse_args()

database = odb.dbDatabase.create()
for lef in [env["TECH_LEF"], env["SC_LEF"], *env["MACRO_LEFS"].split()]:
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), args.def_file)
block = database.getChip().getBlock()

instance_name, pin_name = args.pin.rsplit("/", 1)
sram = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "") == instance_name)
sink = sram.findITerm(pin_name)
clock_net = sink.getNet()
master = database.findMaster(args.cell)
x, y = sink.getAvgXY()[1:]

# The chain stands at the pin, so that the old wire still reaches it
sink.disconnect()
net = clock_net
for index in range(args.count):
    cell = odb.dbInst.create(block, master, f"fault_clock_delay_{index}")
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(net)
    net = odb.dbNet.create(block, f"fault_clock_net_{index}")
    net.setSigType("CLOCK")
    cell.findITerm("X").connect(net)
sink.connect(net)

written = args.def_file + ".fault"
odb.write_def(block, written)
os.replace(written, args.def_file)
print(f"{args.pin} moved from {clock_net.getName()} behind {args.count} {args.cell}")
