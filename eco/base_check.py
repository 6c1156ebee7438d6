"""Layouts against release 1.1's records.

Compares the final DEF of each named level with the checksum recorded from
the release's clean build and, for a rebuild of the release commit, the
final rows of the run table that the rebuild wrote with the rows of the
release's record (slack, hold, router violations, cell area)."""

import argparse
import csv
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--build", required=True, help="build folder that holds the levels' folders")
parser.add_argument("--sums", required=True, help="checksums of the release's final layouts")
parser.add_argument("--levels", nargs="*", help="folders to compare; all that the checksums name if left out")
parser.add_argument("--record", help="run table of the project, with the release's rows")
parser.add_argument("--table", help="run table that the rebuild wrote")
parser.add_argument("--commit", help="the release commit, whose rows are compared")
args = parser.parse_args()

build = pathlib.Path(args.build)
failed = 0
compared = 0

for line in pathlib.Path(args.sums).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    expected, name = line.split()
    if args.levels is not None and name.split("/")[0] not in args.levels:
        continue
    compared += 1
    path = build / name
    if not path.exists():
        print(f"FAIL  {name}: not built")
        failed += 1
        continue
    found = hashlib.md5(path.read_bytes()).hexdigest()
    verdict = "PASS" if found == expected else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  {name}: md5 {found}, release {expected}")
if compared == 0:
    print("FAIL  no layout compared")
    failed += 1

if args.table:
    def finals(path):
        with open(path, newline="") as handle:
            return [row for row in csv.DictReader(handle) if row["commit"] == args.commit and row["stage"] == "final"]

    released = {(row["level"], row["revision"]): row for row in finals(args.record)}
    rebuilt = {}
    for row in finals(args.table):
        rebuilt[(row["level"], row["revision"])] = row
    if not released:
        print(f"FAIL  the record has no final row of {args.commit}")
        failed += 1
    fields = ["wns_slow_ps", "wns_fast_ps", "hold_slow_ps", "hold_fast_ps", "drc", "area_um2"]
    for key, row in sorted(released.items()):
        if key not in rebuilt:
            print(f"FAIL  {key[0]} {key[1]}: the rebuild wrote no final row")
            failed += 1
            continue
        differ = [f"{field} {rebuilt[key][field]} against {row[field]}" for field in fields
                  if rebuilt[key][field] != row[field]]
        failed += bool(differ)
        print(f"{'FAIL' if differ else 'PASS'}  {key[0]} {key[1]} final row: " +
              (", ".join(differ) if differ else ", ".join(f"{field} {row[field]}" for field in fields)))

print(f"{'equal to' if failed == 0 else 'differs from'} release 1.1 ({failed} differences)")
sys.exit(1 if failed else 0)
