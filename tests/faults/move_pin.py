# Deliberate test bug: moves one pin of a DEF along its edge, so that it leaves its matched offset
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="DEF of the copy, rewritten in place")
parser.add_argument("pin")
parser.add_argument("--dy", type=int, default=420, help="move in database units")
args = parser.parse_args()

text = open(args.def_file).read()
entry = re.compile(r"(\n    - " + re.escape(args.pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
match = entry.search(text)
if match is None:
    raise SystemExit(f"move_pin: no placed pin {args.pin} in {args.def_file}")
moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + args.dy}{match.group(4)}"
text = text[:match.start()] + moved + text[match.end():]

written = args.def_file + ".fault"
with open(written, "w") as file:
    file.write(text)
os.replace(written, args.def_file)
print(f"{args.pin} moved by {args.dy} database units in {args.def_file}")
