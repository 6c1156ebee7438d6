#!/usr/bin/env python3
"""Judge the flat timing sessions: slack, and clock skew and insertion delay across levels."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

PARTITIONS = ("u_prefix", "u_lane0", "u_lane1", "u_lane2", "u_lane3")


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


def level_of(name):
    head = name.split("/", 1)[0]
    return head if head in PARTITIONS else "top"


def read_clocks(path):
    arrivals = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            instance = row["pin"].rsplit("/", 1)[0]
            middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            arrivals[instance] = (row["level"], row["kind"], row["clock"], middle)
    return arrivals


def pair_skews(path, arrivals, offsets):
    """(deviation from the designed offset, skew, launch, capture, pin) of each register pair."""
    found = []
    skipped = 0
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            launch = arrivals.get(row["launch"].rsplit("/", 1)[0])
            capture = arrivals.get(row["capture"].rsplit("/", 1)[0])
            if launch is None or capture is None or launch[2] != capture[2]:
                skipped += 1
                continue
            skew = capture[3] - launch[3]
            designed = offsets.get(capture[0], 0.0) - offsets.get(launch[0], 0.0)
            found.append((skew - designed, skew, row["launch"], row["capture"], row["through"]))
    return found, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=Path, help="folder that holds one folder per session, REV_MODE_CORNER")
    parser.add_argument("--revisions", nargs="+", default=["a", "b"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--skew-ps", type=float, default=30.0,
                        help="largest skew between registers of two levels beside the designed offsets (slow corner)")
    parser.add_argument("--prefix-offset-ps", type=float, default=-20.0,
                        help="designed arrival of the prefix partition against the other levels")
    parser.add_argument("--arrival-ps", nargs="+", default=["a:slow:500", "b:slow:480", "a:fast:320", "b:fast:300"],
                        help="stated mean arrival, REV:CORNER:PS")
    parser.add_argument("--arrival-tolerance-pct", type=float, default=10.0,
                        help="allowed distance of each level's mean arrival from the stated one")
    parser.add_argument("--summary", type=Path, help="file for the summary, default ROOT/summary.txt")
    args = parser.parse_args()

    stated = {}
    for entry in args.arrival_ps:
        revision, corner, value = entry.split(":")
        stated[(revision, corner)] = float(value)
    offsets = {"u_prefix": args.prefix_offset_ps}

    lines = []
    results = []

    def judge(item, passed, text):
        results.append(passed)
        lines.append(f"{'PASS' if passed else 'FAIL'}  {item:28s} {text}")

    # slack of every session
    lines.append("slack in ps between registers (judged), then over all paths: worst, total negative, failing"
                 " endpoints, and the worst of the paths across partition pins; paths from and to the top's ports"
                 " count from the mean arrival of every level's registers here, so the levels' own sign-off judges them")
    for revision in args.revisions:
        for mode in args.modes:
            for corner in args.corners:
                session = args.root / f"{revision}_{mode}_{corner}"
                summary = session / "summary.txt"
                if not summary.exists() or not (session / "pairs.tsv").exists():
                    judge(f"setup/{revision}/{mode}/{corner}", False, f"no complete session in {session}")
                    judge(f"hold/{revision}/{mode}/{corner}", False, f"no complete session in {session}")
                    continue
                values = read_summary(summary)
                for check in ("setup", "hold"):
                    between = float(values[f"{check}_registers_worst"])
                    worst = float(values[f"{check}_worst"])
                    judge(f"{check}/{revision}/{mode}/{corner}", between >= 0.0,
                          f"{between:8.1f}   all paths {worst:8.1f} {float(values[f'{check}_total']):9.1f}"
                          f" {values[f'{check}_failing']:>5s}   crossing {values[f'{check}_crossing_worst']}")
                lines.append(f"      drivers seen only in part: {values.get('drivers_partial', '?')},"
                             f" unannotated: {values.get('drivers_unannotated', '?')},"
                             f" register clock pins without a clock: {values.get('unclocked_pins', '?')}")

    # clocks, from the functional mode
    lines.append("")
    lines.append(f"clock arrival in ps (mean of the level's registers, middle of early and late); skew is"
                 f" capture less launch, against {args.skew_ps:.0f} ps beside the designed offsets at the slow corner")
    for revision in args.revisions:
        for corner in args.corners:
            session = args.root / f"{revision}_func_{corner}"
            if not (session / "clocks.tsv").exists() or not (session / "pairs.tsv").exists():
                judge(f"arrival/{revision}/{corner}", False, f"no clock table in {session}")
                if corner == "slow":
                    judge(f"skew/{revision}/{corner}", False, f"no pair table in {session}")
                continue
            arrivals = read_clocks(session / "clocks.tsv")
            target = stated.get((revision, corner))
            missed = []
            for level in ("top",) + PARTITIONS:
                registers = [a[3] for a in arrivals.values() if a[0] == level and a[1] == "register" and a[2] == "clk"]
                macros = [a[3] for a in arrivals.values() if a[0] == level and a[1] == "macro"]
                if not registers:
                    missed.append(f"{level} has no clocked register")
                    continue
                mean = statistics.fmean(registers)
                text = (f"  {revision} {corner:4s} {level:9s} {len(registers):6d} registers mean {mean:6.1f}"
                        f" min {min(registers):6.1f} max {max(registers):6.1f}")
                if macros:
                    text += f"   {len(macros)} SRAMs {min(macros):6.1f} to {max(macros):6.1f}"
                lines.append(text)
                designed = target + offsets.get(level, 0.0) if target is not None else None
                if designed is not None and abs(mean - designed) > designed * args.arrival_tolerance_pct / 100:
                    missed.append(f"{level} {mean:.1f} against {designed:.0f}")
            if target is None:
                lines.append(f"  {revision} {corner}: no stated arrival")
            else:
                judge(f"arrival/{revision}/{corner}", not missed,
                      f"each level within {args.arrival_tolerance_pct:.0f}% of {target:.0f} ps"
                      + (": " + ", ".join(missed) if missed else ""))

            pairs, skipped = pair_skews(session / "pairs.tsv", arrivals, offsets)
            if not pairs:
                judge(f"skew/{revision}/{corner}", False, "no register pair across a partition pin")
                continue
            pairs.sort(key=lambda pair: -abs(pair[0]))
            worst = pairs[0]
            text = (f"{len(pairs)} pairs ({skipped} with a port or another clock left out), skew"
                    f" {min(p[1] for p in pairs):.1f} to {max(p[1] for p in pairs):.1f},"
                    f" worst beside the offset {worst[0]:+.1f}")
            if corner == "slow":
                judge(f"skew/{revision}/{corner}", abs(worst[0]) <= args.skew_ps, text)
            else:
                lines.append(f"INFO  {'skew/' + revision + '/' + corner:28s} {text}")
            for deviation, skew, launch, capture, through in pairs[:3]:
                lines.append(f"      {deviation:+6.1f} (skew {skew:+6.1f}) {launch} -> {capture} at {through}")

    passed = sum(results)
    failed = len(results) - passed
    lines.append("")
    lines.append(f"{passed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    summary = args.summary or args.root / "summary.txt"
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
