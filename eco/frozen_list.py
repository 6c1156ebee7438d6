"""The frozen table of a top's ECO sign-off, from the ECO's cell record.

Writes the [frozen] table: the start layout, the kinds kept, and under
except the cells that the ECO removed from the replaced cones and the new
registers, clock gate and leaf buffers that join the clock tree."""

import argparse
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO run")
parser.add_argument("--revision", required=True, choices=["a", "b"])
args = parser.parse_args()

removed = []
added = 0
for line in pathlib.Path(args.cells).read_text().splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "removed":
        removed.append(words[1])
    elif words[0] == "added":
        added += 1
    else:
        raise SystemExit(f"{args.cells}: line not understood: {line}")
if added == 0:
    raise SystemExit(f"{args.cells}: no added cell")

clock = ["u_tile.tile_cycles*", "u_ahb.cycles_value*", "u_ahb.phase_cycles*", "u_tile.u_count_cg.*", "u_ahb.u_fabric_sample.*",
         "clkbuf_eco_*"]
tail = "" if args.revision == "a" else "_b"


def quoted(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


print(f"# written by eco/frozen_list.py from the cell record of the ECO on revision {args.revision.upper()}")
print("[frozen]")
print(f'start = "build/base/tree/build/rau{tail}/final.def"')
print('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]')
print(f"except = {quoted(clock + sorted(removed))}")
print(f'reason = "the ECO removes {len(removed)} cells of the replaced cones, and the new registers join the '
      f'clock tree behind their own clock gate and leaf buffers"')
