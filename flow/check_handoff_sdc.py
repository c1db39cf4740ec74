# Worst slack of each clock and port group, from the hand-off set against the routed layout
import argparse
import csv
import sys

GROUPS = ["clk", "reg_clk", "design", "sample", "readout", "cfg", "west", "east", "bist", "scan", "reset"]
CHECKS = ["setup", "hold"]

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--limit-ps", type=float, default=5.0)
args = parser.parse_args()


def read_table(path):
    """Slack in ns, or None where the group has no path, for each group and check"""
    found = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["group"], row["check"])
            if key in found:
                raise ValueError(f"{path}: {key[0]} {key[1]} is listed twice")
            found[key] = None if row["slack_ns"] == "none" else float(row["slack_ns"])
    expected = {(group, check) for group in GROUPS for check in CHECKS}
    if set(found) != expected:
        missing = sorted(expected - set(found))
        extra = sorted(set(found) - expected)
        raise ValueError(f"{path}: missing {missing}, unexpected {extra}")
    return found


def show(slack):
    return "no path" if slack is None else f"{slack:.4f}"


faults = []
lines = ["mode  corner  group    check  hand-off (ns)  layout (ns)  difference (ps)"]
largest = 0.0
for mode in args.modes:
    for corner in args.corners:
        try:
            handoff = read_table(f"{args.folder}/handoff_{mode}_{corner}.tsv")
            layout = read_table(f"{args.folder}/layout_{mode}_{corner}.tsv")
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        for check in CHECKS:
            for group in GROUPS:
                ours, theirs = handoff[(group, check)], layout[(group, check)]
                if ours is None or theirs is None:
                    difference = None
                    fault = ours is not theirs
                else:
                    difference = (ours - theirs) * 1000
                    largest = max(largest, abs(difference))
                    fault = abs(difference) > args.limit_ps
                shown = "-" if difference is None else f"{difference:+.1f}"
                mark = "  FAIL" if fault else ""
                if fault:
                    faults.append(f"{mode} {corner} {group} {check}: hand-off {show(ours)}, layout {show(theirs)}")
                lines.append(f"{mode:<5} {corner:<7} {group:<8} {check:<6} {show(ours):>13} {show(theirs):>12}"
                             f" {shown:>16}{mark}")

print("\n".join(lines))
print()
for fault in faults:
    print(f"FAIL {fault}")
print(f"largest difference {largest:.1f} ps")
print(f"handoff sdc check: {'FAIL' if faults else 'PASS'} (limit {args.limit_ps:.0f} ps)")
sys.exit(1 if faults else 0)
