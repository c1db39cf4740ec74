# Deliberate test bug: leaves one scan flop's scan data input open in the gate-level netlist,
# which cuts its chain there
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="Verilog netlist of the copy, rewritten in place")
parser.add_argument("chains", help="chain list that the scan stage wrote")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=400, help="flop of the chain, counted from scan_in")
parser.add_argument("--pin", default="SCD")
args = parser.parse_args()

# Flop at that position of the chain
flops = []
listed = None
for line in open(args.chains):
    words = line.split()
    if words[:1] == ["chain"]:
        listed = int(words[1])
    elif words and not line.startswith("#") and listed == args.chain:
        flops.append(words[0])
flop = flops[args.position]

# Its instance, up to the end of its connection list
text = open(args.netlist).read()
instance = re.compile(r"\n\s*\w+ \\" + re.escape(flop) + r" +\((.*?)\);", re.S)
match = instance.search(text)
if match is None:
    raise SystemExit(f"cut_scan_chain: no instance {flop} in {args.netlist}")
connections = match.group(0)
cut = re.sub(r"\." + args.pin + r"\([^()]*\)", f".{args.pin}()", connections, count=1)
if cut == connections:
    raise SystemExit(f"cut_scan_chain: {flop} has no {args.pin} connection")
text = text[:match.start()] + cut + text[match.end():]

written = args.netlist + ".fault"
with open(written, "w") as file:
    file.write(text)
os.replace(written, args.netlist)
print(f"chain {args.chain}: {args.pin} of {flop} (flop {args.position} of {len(flops)}) left open")
