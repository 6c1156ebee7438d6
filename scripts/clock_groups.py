#!/usr/bin/env python3
"""Clock arrival of the top's register groups at each corner, from sign-off's timing tables."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

INTERFACES = (
    ("cand_", "candidate input"),
    ("res_", "results"),
    ("ahb_", "AHB-Lite"),
    ("fbw_", "feature bus west"),
    ("fbe_", "feature bus east"),
    ("pf_", "fill port"),
)
PARTITIONS = ("u_prefix", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
LEFT_OUT = ("clk", "hclk", "rst_n", "hresetn", "fb_rst_n", "scan_en", "scan_mode")


def interface_of(port):
    name = port.split("[", 1)[0]
    if name in LEFT_OUT or name.startswith("scan_"):
        return None
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    return None


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def read_table(path):
    """Clock arrival of each register (ps) and the registers at each interface and partition."""
    arrivals = {}
    clock_of = {}
    ports = defaultdict(set)
    facing = defaultdict(set)
    with path.open() as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "sink" and len(row) >= 4:
                arrivals[instance_of(row[2])] = float(row[3]) * 1000.0
                clock_of[instance_of(row[2])] = row[1]
            elif row[0] == "slack" and len(row) >= 7:
                end, start = row[5], row[6]
                for port, other in ((start, end), (end, start)):
                    if "/" in port:
                        continue
                    label = interface_of(port)
                    if label and "/" in other:
                        ports[label].add(instance_of(other))
                for pin, other in ((start, end), (end, start)):
                    head = pin.split("/", 1)[0]
                    if head in PARTITIONS and pin.count("/") == 1 and "/" in other:
                        if other.split("/", 1)[0] not in PARTITIONS:
                            facing[head].add(instance_of(other))
    return arrivals, clock_of, ports, facing


def spread(values):
    return statistics.mean(values), min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder of the top (holds timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit-ps", type=float, default=30.0,
                        help="largest distance of a port register from the port registers' mean")
    args = parser.parse_args()

    worst = 0.0
    for corner in args.corners:
        table = args.run / "timing" / args.mode / corner / "sta.tsv"
        if not table.is_file():
            print(f"clock groups: {table} is missing")
            return 1
        arrivals, clock_of, ports, facing = read_table(table)
        members = {}
        for label, names in ports.items():
            names = {name for name in names if clock_of.get(name) == args.clock}
            if names:
                members[f"port, {label}"] = names
        for partition, names in sorted(facing.items()):
            names = {name for name in names if clock_of.get(name) == args.clock}
            if names:
                members[f"facing {partition}"] = names
        every_port = set().union(*[names for label, names in members.items() if label.startswith("port")])
        if not every_port:
            print(f"clock groups: no port registers of {args.clock} in {table}")
            return 1
        # sign-off measures the port registers from the mean of every
        # register of the top on the clock
        top = [time for name, time in arrivals.items() if clock_of[name] == args.clock and "/" not in name]
        mean = statistics.mean(top)
        print(f"{corner}: {len(top)} registers of the top, mean {mean:.1f} ps; {len(every_port)} port registers, "
              f"mean {statistics.mean(arrivals[name] for name in every_port) - mean:+.1f} ps from it")
        for label, names in members.items():
            average, first, last = spread([arrivals[name] for name in names])
            print(f"  {label:28s} {len(names):5d}  mean {average - mean:+6.1f}  from {first - mean:+6.1f} "
                  f"to {last - mean:+6.1f}  spread {last - first:5.1f} ps")
        far = max(every_port, key=lambda name: abs(arrivals[name] - mean))
        distance = arrivals[far] - mean
        worst = max(worst, abs(distance))
        print(f"  farthest port register {far} at {distance:+.1f} ps")
    verdict = "within" if worst <= args.limit_ps else "over"
    print(f"port registers {verdict} {args.limit_ps:.0f} ps of their mean at every corner (worst {worst:.1f} ps)")
    return 0 if worst <= args.limit_ps else 1


if __name__ == "__main__":
    sys.exit(main())
