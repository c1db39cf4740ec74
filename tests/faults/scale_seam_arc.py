# Deliberate test bug: scales the clock-to-output arc of one pin of a Liberty view
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("lib", help="Liberty view of the copy, rewritten in place")
parser.add_argument("--pin", default="east_segment_sync")
parser.add_argument("--factor", type=float, default=1.1)
args = parser.parse_args()

text = open(args.lib).read()
pin = re.search(r'\n    pin\("' + re.escape(args.pin) + r'"\) \{(.*?)\n    \}', text, re.S)
if pin is None:
    raise SystemExit(f"scale_seam_arc: no pin {args.pin} in {args.lib}")
scaled = 0


def scale_values(table):
    global scaled
    scaled += 1
    numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * args.factor:.5f}", table.group(2))
    return table.group(1) + numbers + table.group(3)


def scale_timing(timing):
    if "timing_type : rising_edge;" not in timing.group(0):
        return timing.group(0)
    return re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)", scale_values, timing.group(0), flags=re.S)


body = re.sub(r"timing\(\) \{.*?\n      \}", scale_timing, pin.group(0), flags=re.S)
text = text[:pin.start()] + body + text[pin.end():]
if not scaled:
    raise SystemExit(f"scale_seam_arc: {args.pin} has no clock-to-output arc in {args.lib}")

written = args.lib + ".fault"
with open(written, "w") as file:
    file.write(text)
os.replace(written, args.lib)
print(f"{scaled} delay tables of {args.pin} in {args.lib} scaled by {args.factor}")
