# Seam paths of sts_che_row, from the views against flat timing, at every corner
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--limit-ps", type=float, default=50.0)
args = parser.parse_args()


def read_paths(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def worst(rows):
    """Worst slack for each seam pin and check, with the endpoint that gives it"""
    found = {}
    for row in rows:
        key = (int(row["seam"]), row["signal"], row["check"])
        slack = float(row["slack_ns"])
        if key not in found or slack < found[key][0]:
            found[key] = (slack, row["endpoint"])
    return found


faults = []
lines = ["corner  seam signal        check  views (ns)  flat (ns)  difference (ps)  flat endpoint"]
summary = []
for corner in args.corners:
    views = worst(read_paths(f"{args.folder}/views_{corner}.tsv"))
    flat_rows = read_paths(f"{args.folder}/flat_{corner}.tsv")
    flat = worst(flat_rows)
    if set(views) != set(flat):
        faults.append(f"{corner}: the views and flat timing find different seam pins")
    largest = 0.0
    for key in sorted(views.keys() & flat.keys()):
        seam, signal, check = key
        view_slack = views[key][0]
        flat_slack, endpoint = flat[key]
        difference = (view_slack - flat_slack) * 1000
        largest = max(largest, abs(difference))
        mark = "" if abs(difference) <= args.limit_ps else "  FAIL"
        if mark:
            faults.append(f"{corner} seam {seam} {signal} {check}: {difference:+.1f} ps")
        lines.append(f"{corner:<7} {seam:>4} {signal:<13} {check:<6} {view_slack:10.3f} {flat_slack:10.3f}"
                     f" {difference:16.1f}  {endpoint}{mark}")
    setup = min(slack for (s, g, check), (slack, _) in flat.items() if check == "setup")
    hold = min(slack for (s, g, check), (slack, _) in flat.items() if check == "hold")
    summary.append(f"{corner}: {len(flat_rows)} flat seam paths, worst setup {setup:.3f} ns, "
                   f"worst hold {hold:.3f} ns, largest difference {largest:.1f} ps")

print("\n".join(lines))
print()
print("\n".join(summary))
for fault in faults:
    print(f"FAIL {fault}")
print(f"row check: {'FAIL' if faults else 'PASS'} (limit {args.limit_ps:.0f} ps)")
sys.exit(1 if faults else 0)
