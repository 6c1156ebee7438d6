#!/usr/bin/env python3
"""Placed cells of each level by kind and by the stage that added them."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ("place", "cts", "grt", "route", "final")

# kinds by master first, then by the names that each step gives its cells;
# a cell of the synthesized netlist keeps its name through every resize
KINDS = (
    ("fill", "master", re.compile(r"^(FILLER|DECAP)")),
    ("tap", "master", re.compile(r"^TAPCELL")),
    ("macro", "master", re.compile(r"^(fakeram|rau_lane$|rau_prefix$)")),
    ("tie", "master", re.compile(r"^TIE(HI|LO)")),
    ("clock gate copy", "name", re.compile(r"_copy\d+$")),
    ("synthesized clock gate", "synthesized", re.compile(r"^ICG")),
    ("synthesized register", "synthesized", re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")),
    ("synthesized logic", "synthesized", re.compile(r"")),
    ("restructured logic", "name", re.compile(r"^remap\d+$")),
    ("clock tree", "name", re.compile(r"^(clkbuf|clkload|clk_|sram_clock)")),
    ("port buffer", "name", re.compile(r"^(input|output)(_\w+)?\d+$")),
    ("design repair repeater", "name", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")),
    ("setup repair repeater", "name", re.compile(r"^(rebuffer|split|clone|gate_clone)\d+$")),
    ("hold cell", "name", re.compile(r"^hold\d+$")),
)
NOT_PLACED = ("fill", "tap", "macro")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
HOLD = re.compile(r"^hold\d+$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def synthesized(path):
    """{instance: master} of the synthesized netlist."""
    if not path.is_file():
        raise SystemExit(f"cell_account: no netlist {path}")
    cells = {}
    with path.open() as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise SystemExit(f"cell_account: no cell in {path}")
    return cells


def stage_cells(path):
    """{instance: master} of one stage's database, as its dump lists them."""
    if not path.is_file():
        raise SystemExit(f"cell_account: no cell list {path}")
    cells = {}
    with path.open() as stream:
        if stream.readline().split() != ["instance", "master"]:
            raise SystemExit(f"cell_account: {path} is not a cell list")
        for line in stream:
            name, master = line.rstrip("\n").split("\t")
            cells[name.replace("\\", "")] = master
    return cells


def kind(name, master, netlist):
    for label, key, pattern in KINDS:
        if key == "master" and pattern.match(master):
            return label
        if key == "synthesized" and name in netlist and pattern.match(master):
            return label
        if key == "name" and pattern.search(name):
            return label
    return "other"


def hold_ends(path):
    """Hold cells counted by the pin at the end of their chain, and the number of chains."""
    if not path.is_file():
        raise SystemExit(f"cell_account: no netlist {path}")
    text = path.read_text()
    drivers = {}
    loads = {}
    holds = {}
    for match in CELL.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        if HOLD.match(name):
            holds[name] = (pins["A"].strip(), pins["Y"].strip())
            drivers[pins["Y"].strip()] = name
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net.strip(), []).append((name, pin))
    ends = {}
    chains = 0
    for name, (source, _) in holds.items():
        if drivers.get(source) in holds and len(loads.get(source, [])) == 1:
            continue
        chains += 1
        length = 1
        while True:
            sinks = loads.get(holds[name][1], [])
            if len(sinks) == 1 and sinks[0][0] in holds:
                name = sinks[0][0]
                length += 1
                continue
            break
        pins = {"SI" if pin == "SI" else "D" if pin == "D" else "other" for _, pin in sinks}
        end = pins.pop() if len(pins) == 1 else "other"
        ends[end] = ends.get(end, 0) + length
    return ends, chains


def master_areas(lefs):
    areas = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def account(level, netlist, folder, areas):
    """Counts {kind: {stage: count}}, cells added and removed at each stage, area of each kind at the end."""
    counts = {}
    added = {}
    removed = {}
    area = {}
    others = []
    for name, master in netlist.items():
        label = kind(name, master, netlist)
        counts.setdefault(label, {})["synth"] = counts.get(label, {}).get("synth", 0) + 1
    before = netlist
    for stage in STAGES:
        cells = stage_cells(folder / f"{stage}.tsv")
        for name, master in cells.items():
            label = kind(name, master, netlist)
            counts.setdefault(label, {})[stage] = counts.get(label, {}).get(stage, 0) + 1
            if name not in before:
                added.setdefault(label, {})[stage] = added.get(label, {}).get(stage, 0) + 1
            if stage == "final":
                area[label] = area.get(label, 0.0) + areas.get(master, 0.0)
                if label == "other":
                    others.append(f"{name} ({master})")
        for name, master in before.items():
            if name not in cells:
                label = kind(name, master, netlist)
                removed.setdefault(label, {})[stage] = removed.get(label, {}).get(stage, 0) + 1
        before = cells
    return counts, added, removed, area, others


def table(level, counts, added, removed, area):
    columns = ("synth",) + STAGES
    width = max(len(label) for label, _, _ in KINDS) + 2
    lines = [f"{level}: cells by kind at each stage, then those added (+) and removed (-) there",
             f"{'kind':{width}s}" + "".join(f"{column:>9s}" for column in columns) + f"{'um2':>10s}"]
    for label in [label for label, _, _ in KINDS] + ["other"]:
        if label not in counts and label not in removed:
            continue
        lines.append(f"{label:{width}s}" + "".join(f"{counts.get(label, {}).get(column, 0):9d}" for column in columns)
                     + f"{area.get(label, 0.0):10.1f}")
        changes = "".join(
            f"{'':9s}" if column == "synth" else
            f"{'+' + str(added.get(label, {}).get(column, 0)) + '/-' + str(removed.get(label, {}).get(column, 0)):>9s}"
            for column in columns)
        if any(added.get(label, {}).values()) or any(removed.get(label, {}).values()):
            lines.append(f"{'':{width}s}" + changes)
    placed = {column: sum(counts[label].get(column, 0) for label in counts if label not in NOT_PLACED)
              for column in columns}
    placed_area = sum(value for label, value in area.items() if label not in NOT_PLACED)
    lines.append(f"{'placed':{width}s}" + "".join(f"{placed[column]:9d}" for column in columns)
                 + f"{placed_area:10.1f}")
    return lines, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SYNTH", "FINAL"),
                        help="a level's name, whose stage lists lie in OUT/NAME, its synthesized and final netlists")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    areas = master_areas(args.lef)
    status = 0
    report = []
    summary = ["level\t" + "\t".join(label for label, _, _ in KINDS) + "\tother\tplaced"]
    for level, synth, final in args.level:
        netlist = synthesized(Path(synth))
        counts, added, removed, area, others = account(level, netlist, args.out / level, areas)
        lines, placed = table(level, counts, added, removed, area)
        ends, chains = hold_ends(Path(final))
        lines.append(f"hold cells in {chains} chains, by the pin that each chain ends at: "
                     + ", ".join(f"{pin} {count}" for pin, count in sorted(ends.items())))
        report.extend(lines + [""])
        summary.append(level + "\t" + "\t".join(str(counts.get(label, {}).get("final", 0))
                                                for label, _, _ in KINDS + (("other", None, None),))
                       + f"\t{placed['final']}")
        if others:
            status = 1
            report.append(f"{level}: {len(others)} cells of no known kind, such as " + ", ".join(others[:10]))
            report.append("")
    text = "\n".join(report)
    (args.out / "account.txt").write_text(text)
    (args.out / "account.tsv").write_text("\n".join(summary) + "\n")
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
