#!/usr/bin/env python3
"""Hold cells and repeaters of each level by the interface or unit that they serve."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

SCENES = ("slow", "fast")
LENGTH_BINS = (10.0, 25.0, 50.0, 100.0, 200.0)
PLANNED_PITCH = 100.0

# the margins that the flow's last hold repair works to, which the cells
# are judged against as well as against zero
HOLD_MARGINS = {"rau": 17.0, "rau_lane": 15.0, "rau_prefix": 15.0}

# the top's interfaces: ports by prefix, partition pins by partition and
# prefix, registers by unit
TOP_GROUPS = (
    ("fill", "prefix fill (pf_*)"),
    ("west", "west broadcast (prefix west pins, west stage, lanes 0 and 1)"),
    ("east", "east broadcast (prefix east pins, east stage, lanes 2 and 3)"),
    ("candidate", "candidate input and distribution (cand_*, cl_*)"),
    ("result", "result merge and output (rl_*, res_*)"),
    ("feature", "feature bus (fbw_*, fbe_*)"),
    ("ahb", "AHB-Lite (ahb_*)"),
    ("pass", "other partition pins (pass control, offsets, reset)"),
    ("scan_enable", "scan enable"),
    ("reset", "reset inputs"),
    ("internal", "internal (pass grant, tile control)"),
)
TOP_PORTS = (
    (r"^pf_", "fill"), (r"^cand_", "candidate"), (r"^res_", "result"), (r"^ahb_", "ahb"),
    (r"^fb[we]_", "feature"), (r"^scan_en$", "scan_enable"), (r"^scan_", "scan"),
    (r"^(rst_n|hresetn|fb_rst_n)$", "reset"),
)
TOP_PINS = (
    (r"^u_prefix/pf_", "fill"), (r"^u_prefix/b[kv]w_", "west"), (r"^u_prefix/b[kv]e_", "east"),
    (r"^u_lane[01]/b[kv]_", "west"), (r"^u_lane[23]/b[kv]_", "east"), (r"^u_lane\d/cl_", "candidate"),
    (r"^u_lane\d/rl_", "result"), (r"^u_\w+/scan_en$", "scan_enable"), (r"^u_\w+/scan_", "scan"),
    (r"^u_(lane\d|prefix)/", "pass"),
)
TOP_UNITS = (
    (r"^u_west_stage\.", "west"), (r"^u_east_stage\.", "east"), (r"^u_candidate\.", "candidate"),
    (r"^u_result\.", "result"), (r"^u_feature_(bus|reset_\w+)\.", "feature"), (r"^u_(ahb|fabric_reset)\.", "ahb"),
)

# a partition's ports by prefix; its registers by the unit at the head of
# their names
PARTITION_PORTS = (
    (r"^b[kv]_", "broadcast in (bk_*, bv_*)"), (r"^cl_", "candidate link in (cl_*)"),
    (r"^rl_credit$", "result credit in"), (r"^rl_", "result link out (rl_*)"),
    (r"^pf_", "fill in (pf_*)"), (r"^b[kv][we]_", "broadcast out"), (r"^scan_en$", "scan enable"),
    (r"^scan_", "scan chain"), (r"", "pass control and reset"),
)


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"hold_account: no table {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise SystemExit(f"hold_account: {path} is empty")
    return rows


def number(text):
    """A figure of the tables; a dash, or an unconstrained slack, is none."""
    if text in ("-", "", None):
        return None
    value = float(text)
    return value if abs(value) < 1e6 else None


def is_port(name):
    return "/" not in name


def first_match(rules, name):
    for pattern, label in rules:
        if re.search(pattern, name):
            return label
    return None


def stage_of_cells(folder, stages):
    """{cell: first stage that holds it}, for hold cells and repeaters."""
    first = {}
    for stage in stages:
        path = folder / f"{stage}.tsv"
        if not path.is_file():
            raise SystemExit(f"hold_account: no cell list {path}")
        with path.open() as stream:
            if stream.readline().split() != ["instance", "master"]:
                raise SystemExit(f"hold_account: {path} is not a cell list")
            for line in stream:
                name = line.split("\t", 1)[0].replace("\\", "")
                first.setdefault(name, stage)
    return first


def insertion_delays(path):
    """{(partition, scene): ps} from the top's measured partition insertion."""
    if not path.is_file():
        raise SystemExit(f"hold_account: no insertion delays {path}")
    delays = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 6 and words[:3] == ["dict", "set", "::partition_insertion"]:
            delays[(words[3], words[4])] = float(words[5])
    if not delays:
        raise SystemExit(f"hold_account: no insertion delay in {path}")
    return delays


def partition_of(name):
    match = re.match(r"^u_(lane\d|prefix)/", name)
    if not match:
        return None
    return "rau_lane" if match.group(1).startswith("lane") else "rau_prefix"


def top_group(endpoint, startpoint):
    """Group of a functional path at the top and the boundary it crosses."""
    if is_port(endpoint):
        return first_match(TOP_PORTS, endpoint) or "internal", "output port"
    label = first_match(TOP_PINS, endpoint)
    if label:
        return label, "into a partition"
    if startpoint and startpoint != "-":
        if is_port(startpoint):
            return first_match(TOP_PORTS, startpoint) or "internal", "input port"
        label = first_match(TOP_PINS, startpoint)
        if label:
            return label, "out of a partition"
    for name in (endpoint, startpoint):
        label = first_match(TOP_UNITS, name or "")
        if label:
            return label, "registers"
    return "internal", "registers"


def unit_of(name):
    head = name.split("/")[0]
    if "." not in head:
        return "(level)"
    return re.sub(r"\[\d+\]", "", head.split(".")[0])


def partition_group(endpoint, startpoint):
    """Group of a functional path in a partition: its port, or the unit of its end."""
    if is_port(endpoint):
        return "port " + first_match(PARTITION_PORTS, endpoint), "output port"
    if startpoint and startpoint != "-" and is_port(startpoint):
        return "port " + first_match(PARTITION_PORTS, startpoint), "input port"
    boundary = "SRAM input" if re.search(r"\.u_mem/", endpoint) else "registers"
    return unit_of(endpoint), boundary


def is_scan(endpoint, startpoint):
    if endpoint.endswith("/SI"):
        return True
    for name in (endpoint, startpoint or ""):
        if re.search(r"(^|/)scan_(in|out)\[", name):
            return True
    return False


class HoldPath:
    def __init__(self, row, insertion):
        self.endpoint = row["endpoint"]
        self.scene = row["scene"]
        self.slack = number(row["slack_ps"])
        self.path_slack = number(row["path_slack_ps"])
        self.startpoint = row["startpoint"]
        self.launch = number(row["launch_ps"])
        self.capture = number(row["capture_ps"])
        self.launch_mid = number(row["launch_mid_ps"])
        self.capture_mid = number(row["capture_mid_ps"])
        self.crpr = number(row["crpr_ps"])
        self.hold_delay = number(row["hold_delay_ps"])
        # a partition's view times its pins from its clock pin; its own
        # insertion delay brings them to its registers
        for attribute, name in (("launch", self.startpoint), ("launch_mid", self.startpoint),
                                ("capture", self.endpoint), ("capture_mid", self.endpoint)):
            partition = partition_of(name or "")
            if partition and getattr(self, attribute) is not None:
                delay = insertion.get((partition, self.scene))
                if delay is None:
                    raise SystemExit(f"hold_account: no insertion delay of {partition} at {self.scene}")
                setattr(self, attribute, getattr(self, attribute) + delay)

    @property
    def without(self):
        if self.path_slack is None or self.hold_delay is None:
            return None
        return self.path_slack - self.hold_delay


def mean_sd(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    if len(values) == 1:
        return f"{values[0]:.1f}"
    return f"{statistics.fmean(values):.1f} ({statistics.pstdev(values):.1f})"


def lowest(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"


def hold_level(level, folder, stages):
    design = level.split("-")[0]
    top = design == "rau"
    insertion = insertion_delays(folder / "partition_insertion.tcl") if top else {}
    cells = read_table(folder / "hold_cells.tsv")
    paths = {}
    for row in read_table(folder / "hold_paths.tsv"):
        paths[(row["endpoint"], row["scene"])] = HoldPath(row, insertion)
    first_stage = stage_of_cells(folder / "stages", stages)

    def group_of(endpoint):
        path = paths.get((endpoint, "fast")) or paths.get((endpoint, "slow"))
        start = path.startpoint if path else None
        if is_scan(endpoint, start):
            return "scan", "SI" if endpoint.endswith("/SI") else "scan port"
        return top_group(endpoint, start) if top else partition_group(endpoint, start)

    # each cell belongs to the endpoint of least hold slack among those it
    # pads, at the fast corner, else the slow
    def least_slack(end):
        return tuple(paths[(end, scene)].slack if (end, scene) in paths and paths[(end, scene)].slack is not None
                     else 1e9 for scene in ("fast", "slow"))

    groups = {}
    shared = 0
    for cell in cells:
        ends = [end for end in cell["endpoints"].split(";") if end]
        if not ends:
            raise SystemExit(f"hold_account: {level}: hold cell {cell['cell']} drives no endpoint")
        end = min(ends, key=least_slack)
        group, boundary = group_of(end)
        if len({group_of(other)[0] for other in ends}) > 1:
            shared += 1
        entry = groups.setdefault(group, {"cells": 0, "ends": {}, "stage": {}, "logic": 0})
        entry["cells"] += 1
        entry["ends"].setdefault(end, 0)
        entry["ends"][end] += 1
        entry.setdefault("boundary_ends", {}).setdefault(boundary, set()).add(end)
        stage = first_stage.get(cell["cell"], "final")
        entry["stage"][stage] = entry["stage"].get(stage, 0) + 1
        entry.setdefault("stage_ends", {}).setdefault(stage, []).append(end)
        entry["logic"] += int(cell["through_logic"])
        part = entry.setdefault("by_boundary", {}).setdefault(boundary, {"cells": 0, "ends": set(), "logic": 0,
                                                                           "stage": {}})
        part["cells"] += 1
        part["ends"].add(end)
        part["logic"] += int(cell["through_logic"])
        part["stage"][stage] = part["stage"].get(stage, 0) + 1
    return groups, paths, shared, len(cells)


def hold_tables(level, groups, paths, shared, total, stages, margin):
    design = level.split("-")[0]
    top = design == "rau"
    if top:
        order = ["scan"] + [label for label, _ in TOP_GROUPS]
        names = dict(TOP_GROUPS, scan="scan path (ends at SI)")
    else:
        order = ["scan"] + sorted(label for label in groups if label != "scan")
        names = {label: label for label in order}
        names["scan"] = "scan path (ends at SI)"
    lines = [f"{level}: {total} hold cells, each counted at the endpoint of least hold slack among those it "
             f"pads; {shared} pad endpoints of more than one group"]
    header = ("group", "where", "cells", "endpoints", "through logic") + tuple(stages[1:]) + ("final",)
    rows = []
    for label in order:
        if label not in groups:
            continue
        for boundary, entry in sorted(groups[label]["by_boundary"].items()):
            rows.append((names[label], boundary, str(entry["cells"]), str(len(entry["ends"])), str(entry["logic"]))
                        + tuple(str(entry["stage"].get(stage, 0)) for stage in stages[1:] + ["final"]))
        if len(groups[label]["by_boundary"]) > 1:
            entry = groups[label]
            rows.append((names[label], "all", str(entry["cells"]), str(len(entry["ends"])), str(entry["logic"]))
                        + tuple(str(entry["stage"].get(stage, 0)) for stage in stages[1:] + ["final"]))
    lines += layout(header, rows)
    for scene in ("fast", "slow"):
        lines.append("")
        lines.append(f"{level}, {scene} corner, over the endpoints of each group and boundary, mean (standard "
                     f"deviation) in ps: clock arrivals as the hold check times them (launch early, capture late), "
                     f"the skew that it sees (capture less launch less the common path's credit), the skew "
                     f"midway between early and late, slack, the delay of the hold cells on the path and the "
                     f"slack without them")
        header = ("group", "where", "ends", "launch", "capture", "skew", "mid skew", "slack", "hold delay",
                  "without", "least", "< 0", f"< {margin:g}")
        rows = []
        for label in order:
            if label not in groups:
                continue
            for boundary, ends in sorted(groups[label]["boundary_ends"].items()):
                found = [paths[(end, scene)] for end in ends if (end, scene) in paths]
                without = [path.without for path in found if path.without is not None]
                skew = [path.capture + path.crpr - path.launch for path in found
                        if None not in (path.capture, path.crpr, path.launch)]
                middle = [path.capture_mid - path.launch_mid for path in found
                          if None not in (path.capture_mid, path.launch_mid)]
                rows.append((names[label].split(" (")[0], boundary, str(len(found)),
                             mean_sd(path.launch for path in found), mean_sd(path.capture for path in found),
                             mean_sd(skew), mean_sd(middle), mean_sd(path.slack for path in found),
                             mean_sd(path.hold_delay for path in found), mean_sd(without), lowest(without),
                             str(sum(value < 0 for value in without)), str(sum(value < margin for value in without))))
        lines += layout(header, rows)
    # cells whose padded paths would meet hold at both corners without any
    # of their hold cells, at each margin, and at the flow's margin once more
    # with the clock skew taken midway between early and late: the share of
    # the padding that pays for the derate on clock paths that launch and
    # capture do not share
    thresholds = sorted({0.0, 5.0, 10.0, margin})
    lines.append("")
    lines.append(f"{level}: cells whose endpoint's padded path would still meet hold at both corners without "
                 f"its hold cells (slack less their delay), at each margin; the last column at the flow's "
                 f"margin with the skew taken midway between early and late clock arrivals")
    header = ("group", "cells") + tuple(f"meet {value:g}" for value in thresholds) + (f"meet {margin:g} mid",)
    rows = []
    totals = [0] * (len(thresholds) + 1)
    for label in order:
        if label not in groups:
            continue
        meet = [0] * (len(thresholds) + 1)
        for end, count in groups[label]["ends"].items():
            found = [paths[(end, scene)] for scene in SCENES if (end, scene) in paths]
            values = [path.without for path in found]
            if not values or None in values:
                continue
            for index, value in enumerate(thresholds):
                meet[index] += count * (min(values) >= value)
            shifted = [path.without + (path.capture + path.crpr - path.launch) - (path.capture_mid - path.launch_mid)
                       for path in found
                       if None not in (path.capture, path.crpr, path.launch, path.capture_mid, path.launch_mid)]
            if len(shifted) == len(found):
                meet[-1] += count * (min(shifted) >= margin)
        totals = [total + value for total, value in zip(totals, meet)]
        rows.append((names[label].split(" (")[0], str(groups[label]["cells"])) + tuple(str(value) for value in meet))
    rows.append(("all", str(total)) + tuple(str(value) for value in totals))
    lines += layout(header, rows)

    # the same by the stage that added the cells
    lines.append("")
    lines.append(f"{level}: cells by the first stage database that holds them, and those whose padded path would "
                 f"meet hold at both corners without its hold cells, at 0 and at the flow's margin")
    header = ("stage", "cells", "meet 0", f"meet {margin:g}")
    rows = []
    for stage in stages + ["final"]:
        ends = [end for entry in groups.values() for end in entry.get("stage_ends", {}).get(stage, [])]
        if not ends:
            continue
        meet = [0, 0]
        for end in ends:
            values = [paths[(end, scene)].without for scene in SCENES if (end, scene) in paths]
            if values and None not in values:
                meet[0] += min(values) >= 0
                meet[1] += min(values) >= margin
        rows.append((stage, str(len(ends)), str(meet[0]), str(meet[1])))
    lines += layout(header, rows)
    return lines


def partition_inputs(level, folder):
    """Worst hold slack at the partitions' input pins, by interface, with no hold cell in front of them."""
    rows = read_table(folder / "partition_inputs.tsv")
    names = dict(TOP_GROUPS, scan="scan chain")
    groups = {}
    for row in rows:
        group = first_match(TOP_PINS, row["pin"]) or "pass"
        entry = groups.setdefault(group, {"pins": set(), "slow": [], "fast": []})
        entry["pins"].add(row["pin"])
        entry[row["scene"]].append(number(row["slack_ps"]))
    lines = [f"{level}: hold slack at the partitions' input pins, by interface, ps"]
    header = ("group", "pins", "fast mean", "fast least", "slow mean", "slow least")
    table = []
    for label in [label for label, _ in TOP_GROUPS] + ["scan"]:
        if label not in groups:
            continue
        entry = groups[label]
        table.append((names[label].split(" (")[0], str(len(entry["pins"])), mean_sd(entry["fast"]),
                      lowest(entry["fast"]), mean_sd(entry["slow"]), lowest(entry["slow"])))
    return lines + layout(header, table) + [""]


def layout(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(f"{cell:<{widths[index]}}" if index == 0 else f"{cell:>{widths[index]}}"
                       for index, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def length_bin(length):
    for bound in LENGTH_BINS:
        if length < bound:
            return f"< {bound:g}"
    return f">= {LENGTH_BINS[-1]:g}"


def pin_class(name):
    """A net's end without bit indices: a port, a partition pin or a register's name."""
    if name == "-":
        return "-"
    if is_port(name):
        return re.sub(r"\[\d+\]", "", name)
    cell, pin = name.rsplit("/", 1)
    if re.match(r"^u_(lane\d|prefix)$", cell):
        return re.sub(r"\[\d+\]", "", name)
    if re.match(r"^(_\d+_|remap\d+|clone\d+|gate_clone\d+|split\d+)$", cell):
        return "logic"
    return re.sub(r"\[\d+\]|\$.*", "", cell)


def sink_classes(sinks):
    """The loads' classes, the lanes' pins of one name merged: u_lane{0,1}/bk_data."""
    lanes = {}
    others = []
    for sink in sinks:
        name = pin_class(sink)
        match = re.match(r"^u_lane(\d)/(.*)$", name)
        if match:
            lanes.setdefault(match.group(2), set()).add(match.group(1))
        elif name not in others:
            others.append(name)
    names = [f"u_lane{{{','.join(sorted(numbers))}}}/{pin}" for pin, numbers in sorted(lanes.items())]
    names += sorted(others)
    if not names:
        return "-"
    return " and ".join(names[:2]) + (" and more" if len(names) > 2 else "")


def repeater_group(source, sinks):
    for name in [source] + sinks:
        if name == "-":
            continue
        group = first_match(TOP_PORTS, name) if is_port(name) else first_match(TOP_PINS, name)
        if group:
            return group
    for name in sinks + [source]:
        group = first_match(TOP_UNITS, name)
        if group:
            return group
    return "internal"


def repeater_tables(level, folder, stages):
    rows = read_table(folder / "repeaters.tsv")
    first_stage = stage_of_cells(folder / "stages", stages)
    names = dict(TOP_GROUPS, scan="scan chain")
    order = [label for label, _ in TOP_GROUPS] + ["scan"]
    bins = [f"< {bound:g}" for bound in LENGTH_BINS] + [f">= {LENGTH_BINS[-1]:g}"]
    lines = []
    trees = {}
    for row in rows:
        sinks = [sink for sink in row["sinks"].split(";") if sink]
        sinks += [end for end in row["ends_past_logic"].split(";") if end]
        row["group"] = repeater_group(row["source"], sinks)
        row["driver"] = pin_class(row["source"])
        row["loads"] = sinks
        tree = trees.setdefault(row["source"], {"source": number(row["source_length_um"]) or 0.0, "nets": 0.0})
        tree["nets"] += float(row["length_um"])
    for kind, title in (("setup", "setup repair"), ("slew", "slew and length repair")):
        chosen = [row for row in rows if row["kind"] == kind]
        if not chosen:
            continue
        groups = {}
        for row in chosen:
            entry = groups.setdefault(row["group"], {"cells": 0, "bins": {}, "layers": {}, "stage": {},
                                                     "sources": set(), "length": 0.0, "segments": {}})
            entry["cells"] += 1
            length = float(row["length_um"])
            entry["length"] += length
            entry["bins"][length_bin(length)] = entry["bins"].get(length_bin(length), 0) + 1
            layers = {}
            for item in row["layers_um"].split(","):
                if item:
                    layer, value = item.split(":")
                    layers[layer] = float(value)
            main = max(layers, key=layers.get) if layers else "none"
            entry["layers"][main] = entry["layers"].get(main, 0) + 1
            stage = first_stage.get(row["cell"], "final")
            entry["stage"][stage] = entry["stage"].get(stage, 0) + 1
            entry["sources"].add(row["source"])
            segment = entry["segments"].setdefault(row["driver"], {"cells": 0, "sources": set(), "loads": [],
                                                                   "setup": []})
            segment["cells"] += 1
            segment["setup"].append(number(row["setup_slack_ps"]))
            segment["sources"].add(row["source"])
            segment["loads"] += row["loads"]
        layer_names = sorted({layer for entry in groups.values() for layer in entry["layers"]},
                             key=lambda name: (name == "none", int(name[1:]) if name[1:].isdigit() else 99))
        lines.append(f"{level}: {len(chosen)} repeaters of the {title}, by the interface of the net that each "
                     f"drives: count, nets they sit on (by driver), mean routed length of the net each drives, "
                     f"the same by length bin (um) and by the layer that carries most of it")
        header = ("group", "cells", "nets", "mean um") + tuple(bins) + tuple(layer_names)
        table = []
        for label in order:
            if label not in groups:
                continue
            entry = groups[label]
            table.append((names.get(label, label).split(" (")[0], str(entry["cells"]), str(len(entry["sources"])),
                          f"{entry['length'] / entry['cells']:.1f}")
                         + tuple(str(entry["bins"].get(name, 0)) for name in bins)
                         + tuple(str(entry["layers"].get(name, 0)) for name in layer_names))
        lines += layout(header, table)
        lines.append("")
        header = ("group",) + tuple(stages) + ("final",)
        table = []
        for label in order:
            if label not in groups:
                continue
            entry = groups[label]
            table.append((names.get(label, label).split(" (")[0],)
                         + tuple(str(entry["stage"].get(stage, 0)) for stage in stages + ["final"]))
        lines.append(f"{level}: the same repeaters by the first stage database that holds them")
        lines += layout(header, table)
        lines.append("")
        lines.append(f"{level}: the same repeaters by the driver of their net, where more than 10 sit: the loads "
                     f"past them, the routed length of the whole net from its driver, repeaters' nets "
                     f"included (um), and the worst setup slack through each repeater (ps)")
        header = ("group", "driver", "loads", "cells", "nets", "per net", "length", "setup slack", "least")
        table = []
        for label in order:
            if label not in groups:
                continue
            for name, segment in sorted(groups[label]["segments"].items(), key=lambda item: -item[1]["cells"]):
                if segment["cells"] <= 10:
                    continue
                lengths = [trees[source]["source"] + trees[source]["nets"] for source in segment["sources"]]
                table.append((names.get(label, label).split(" (")[0], name, sink_classes(segment["loads"]),
                              str(segment["cells"]),
                              str(len(segment["sources"])), f"{segment['cells'] / len(segment['sources']):.2f}",
                              mean_sd(lengths), mean_sd(segment["setup"]), lowest(segment["setup"])))
        lines += layout(header, table)
        lines.append("")
    # nets of 100 um and more by driver, with both repairs' repeaters, and
    # the count that one repeater for each whole 100 um of routed length
    # would take: the repairs keep 95% of the nets that they drive under it
    families = {}
    for row in rows:
        family = families.setdefault((row["group"], row["driver"]), {"setup": 0, "slew": 0, "sources": set()})
        family[row["kind"]] += 1
        family["sources"].add(row["source"])
    lines.append(f"{level}: repeaters of both repairs on the nets by driver whose whole routed length is "
                 f"{PLANNED_PITCH:g} um or more on average, and the count at one for each whole {PLANNED_PITCH:g} um")
    header = ("group", "driver", "nets", "length", "setup", "slew", "per net", f"one per {PLANNED_PITCH:g} um")
    table = []
    for (label, driver), family in sorted(families.items(), key=lambda item: -(item[1]["setup"] + item[1]["slew"])):
        lengths = [trees[source]["source"] + trees[source]["nets"] for source in family["sources"]]
        count = family["setup"] + family["slew"]
        if count <= 10 or statistics.fmean(lengths) < PLANNED_PITCH:
            continue
        table.append((names.get(label, label).split(" (")[0], driver, str(len(lengths)), mean_sd(lengths),
                      str(family["setup"]), str(family["slew"]), f"{count / len(lengths):.2f}",
                      str(sum(int(length // PLANNED_PITCH) for length in lengths))))
    lines += layout(header, table)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder with a subfolder of tables for each level")
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    report = []
    summary = ["level\tgroup\tcells\tendpoints"]
    for level in args.levels:
        folder = args.dir / level
        design = level.split("-")[0]
        stages = ["place", "cts", "grt", "route"] + (["trim"] if design == "rau" else [])
        margin = HOLD_MARGINS[design]
        groups, paths, shared, total = hold_level(level, folder, stages)
        counted = sum(entry["cells"] for entry in groups.values())
        if counted != total:
            raise SystemExit(f"hold_account: {level}: {counted} of {total} hold cells grouped")
        report += hold_tables(level, groups, paths, shared, total, stages, margin) + [""]
        if design == "rau":
            report += partition_inputs(level, folder)
            report += repeater_tables(level, folder, stages)
        for label, entry in sorted(groups.items()):
            summary.append(f"{level}\t{label}\t{entry['cells']}\t{len(entry['ends'])}")
    text = "\n".join(report) + "\n"
    (args.dir / "hold_account.txt").write_text(text)
    (args.dir / "hold_groups.tsv").write_text("\n".join(summary) + "\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
