"""Workload power of an ECO top against its base, and the new logic's own share.

Reads sign-off's per-instance power of the ECO top's whole run, the cell
record of the ECO, and the whole-run power of the base from the release's
record, and prints the rise, the power of the cells that the ECO added, and
whether the rise stays within that share."""

import argparse
import csv
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--instances", required=True, help="power/instances.tsv of the ECO top's whole run")
parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO run")
parser.add_argument("--report", required=True, help="report.json of the ECO top's whole run")
parser.add_argument("--base-mw", type=float, required=True, help="workload power of the base top, mW")
args = parser.parse_args()

import json

added = set()
for line in pathlib.Path(args.cells).read_text().splitlines():
    words = line.split()
    if words and words[0] == "added":
        added.add(words[1].replace("\\", ""))
if not added:
    raise SystemExit(f"{args.cells}: no added cell")

share = 0.0
found = 0
with open(args.instances, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["instance"].replace("\\", "") in added:
            share += float(row["total_w"]) * 1000.0
            found += 1
if found != len(added):
    raise SystemExit(f"{found} of {len(added)} added cells found in {args.instances}")

figures = json.loads(pathlib.Path(args.report).read_text())["figures"]
total = figures.get("power_mw")
if total is None:
    raise SystemExit(f"{args.report}: no power_mw figure")
rise = total - args.base_mw
verdict = "within" if rise <= share else "over"
print(f"power {total:.3f} mW against {args.base_mw:.3f} mW: rise {rise:+.3f} mW, "
      f"the {found} added cells {share:.3f} mW, {verdict} their share")
sys.exit(0 if rise <= share else 1)
