# The Liberty views of sts_che, one per corner, are each at their own corner
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--typical", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--fast-share", type=float, default=0.6,
                    help="largest fast arc as a share of the slow one")
args = parser.parse_args()

VOLTAGES = {"slow": 1.08, "typical": 1.20, "fast": 1.32}


def read_view(path):
    """Nominal voltage and the late clock-to-output delay of each output, at
    the first index of its table."""
    text = open(path).read()
    voltage = float(re.search(r"nom_voltage : ([0-9.]+);", text).group(1))
    arcs = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            if "timing_type : rising_edge;" not in body or "sdf_cond" in body:
                continue
            values = re.search(r'cell_rise\(\w+\) \{\s*values\("([^",]+)', body)
            arcs[pin.group(1)] = float(values.group(1))
    return voltage, arcs


views = {corner: read_view(getattr(args, corner)) for corner in VOLTAGES}
faults = []
for corner, (voltage, arcs) in views.items():
    if abs(voltage - VOLTAGES[corner]) > 1e-6:
        faults.append(f"{corner} view is at {voltage} V, not {VOLTAGES[corner]} V")

# Each east_ and readout_data arc is fastest at the fast corner and slowest
# at the slow one. A view written with other corners loaded carries the
# slow arcs, which this catches.
pins = sorted(pin for pin in views["slow"][1] if pin.startswith(("east_", "readout_data[")))
if not pins:
    faults.append("no east_ or readout_data arcs in the slow view")
print(f"{'pin':<20} {'slow':>7} {'typical':>7} {'fast':>7} {'fast/slow':>9}")
for pin in pins:
    slow, typical, fast = (views[corner][1].get(pin) for corner in ("slow", "typical", "fast"))
    if typical is None or fast is None:
        faults.append(f"{pin}: arc missing from a view")
        continue
    share = fast / slow
    if pin.startswith("east_") or pin in ("readout_data[0]", "readout_data[31]"):
        print(f"{pin:<20} {slow:7.3f} {typical:7.3f} {fast:7.3f} {share:9.2f}")
    if not slow > typical > fast:
        faults.append(f"{pin}: arcs not ordered slow > typical > fast ({slow}, {typical}, {fast})")
    if share > args.fast_share:
        faults.append(f"{pin}: fast arc is {share:.2f} of the slow one")

print(f"{len(pins)} arcs compared")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
