#!/usr/bin/env python3
"""Enable duty of every clock gate in the workload, and how often the registers behind it change."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_groups  # noqa: E402

COPY = re.compile(r"\.u_icg(_copy\d+)?$")
RTL_NAME = re.compile(r"^([A-Za-z_][\w]*(\[\d+\])*)(\.[A-Za-z_][\w]*(\[\d+\])*)*$")
DUTY = re.compile(r"^GATE DUTY (\S+)\.u_gate_duty (\d+) (\d+)$")
HOLD = re.compile(r"^GATE HOLD (\S+) (\d+) (\d+) (\d+) (\d+)$")
BENCH = "rau_tb.dut"


def rtl_register(name):
    """The RTL bit that a register of the netlist holds, or None."""
    base = name.split("$", 1)[0]
    return base if "$" in name and RTL_NAME.match(base) else None


def level_gates(netlist, directions):
    """{RTL clock gate: ([clock gate cells], [registers], [tree cells])} of one level's final netlist."""
    masters, pins = power_groups.read_netlist(netlist)
    sources = [name for name in ("clk", "hclk") if any(name in nets for connections in pins.values()
                                                        for nets in connections.values())]
    network, _, _ = power_groups.trace_clocks(masters, pins, directions, sources)
    gates = {}
    for cell, (registers, _, tree) in power_groups.gate_fanout(masters, pins, directions, network).items():
        if not COPY.search(cell):
            raise power_groups.InputError(f"{netlist}: clock gate {cell} is not a clock gate wrapper's cell")
        cells, members, below = gates.setdefault(COPY.sub("", cell), ([], [], []))
        cells.append(cell)
        members.extend(registers)
        below.extend(tree)
    if not gates:
        raise power_groups.InputError(f"{netlist}: no clock gate")
    return gates


def word_of(bit):
    """The RTL word that a register bit belongs to: its name without the last index."""
    return re.sub(r"\[\d+\]$", "", bit)


def probe(lines, index, name, path, prefix, bits):
    lines.append(f"  rau_gate_hold #(.WIDTH({len(bits)}), .NAME(\"{name}\")) u_hold_{index} (")
    lines.append(f"    .clk   ({path}.clk),")
    lines.append(f"    .gclk  ({path}.gclk),")
    lines.append("    .state ({")
    lines.append(",\n".join(f"      {prefix}.{bit}" for bit in bits))
    lines.append("    })")
    lines.append("  );")
    lines.append("")


def probes(args):
    directions = power_groups.read_lef_directions(args.lef)
    rows = []
    members_of = []
    lines = ["module rau_gate_holds;", ""]
    index = 0
    for level, netlist, scope in args.level:
        gates = level_gates(Path(netlist), directions)
        prefix = BENCH + (f".{scope}" if scope != "-" else "")
        for gate, (cells, registers, tree) in sorted(gates.items()):
            bits = sorted({bit for bit in (rtl_register(name) for name in registers) if bit})
            words = defaultdict(list)
            for bit in bits:
                words[word_of(bit)].append(bit)
            rows.append([level, gate, len(cells), len(registers), len(bits), len(words)])
            members_of.extend((level, gate, "register", name) for name in registers)
            members_of.extend((level, gate, "clock", name) for name in cells + tree)
            if not bits:
                continue
            path = f"{prefix}.{gate}"
            probe(lines, index, path, path, prefix, bits)
            index += 1
            for word, members in sorted(words.items()):
                probe(lines, index, f"{path}:{word}", path, prefix, members)
                index += 1
    lines += ["endmodule", "", "bind rau_tb rau_gate_holds u_gate_holds ();", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    with args.gates.open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["level", "clock_gate", "cells", "registers", "probed", "words"])
        writer.writerows(rows)
    with args.gates.with_suffix(".registers.tsv").open("w") as stream:
        for row in members_of:
            stream.write("\t".join(row) + "\n")
    print(f"gate_duty: {len(rows)} clock gates, {index} probes in {args.out}")


def read_gates(path):
    gates = []
    with power_groups.need(path, "clock gate list").open() as stream:
        for row in csv.DictReader(stream):
            gates.append(row)
    if not gates:
        raise power_groups.InputError(f"{path}: no clock gate")
    return gates


def read_run(path):
    text = power_groups.need(path, "workload log").read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise power_groups.InputError(f"{path}: the workload run did not pass")
    duty = {}
    hold = {}
    for line in text.splitlines():
        match = DUTY.match(line)
        if match:
            duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = HOLD.match(line)
        if match:
            hold[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if not duty:
        raise power_groups.InputError(f"{path}: no GATE DUTY line")
    return duty, hold


def read_power(folder):
    """{instance: total mW} of a sign-off run's power table."""
    rows = power_groups.read_instances(folder / "power" / "instances.tsv")
    return {name: (internal + switching + leakage) * 1e3 for name, _, internal, switching, leakage in rows}


def read_activity(folder):
    """{(instance, pin): toggles} of a sign-off run's gate-level workload, for gated clocks and registers."""
    report = power_groups.read_report(folder / "report.json")
    workload_ns = power_groups.figure(report, "workload_ns", folder / "report.json")
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(GCLK|QN|Q)\)" \{(\S+) (\S+)\}$')
    for line in power_groups.need(folder / "activity" / "activity.tcl", "activity").read_text().splitlines():
        match = pattern.match(line)
        if match:
            toggles[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(3)) * workload_ns * 1e-9
    if not toggles:
        raise power_groups.InputError(f"{folder}: no gated clock or register in the activity")
    return toggles


def gate_level(toggles, gate, registers):
    """Enabled edges and the share of enabled register edges that changed, from a gate-level run."""
    key = (f"{gate}.u_icg", "GCLK")
    if key not in toggles:
        raise power_groups.InputError(f"no activity of {gate}.u_icg/GCLK")
    edges = toggles[key] / 2
    changes = 0.0
    for register in registers:
        found = [toggles[(register, pin)] for pin in ("QN", "Q") if (register, pin) in toggles]
        if not found:
            raise power_groups.InputError(f"no activity of the register {register}")
        changes += found[0]
    return edges, changes / max(1.0, edges * len(registers))


def spread(group, low_key, high_key=None):
    """Percentages of a group of gates: one figure, or the lowest and highest."""
    low = min(row[low_key] for row in group)
    high = max(row[high_key or low_key] for row in group)
    text = f"{100 * low:.1f}"
    if f"{100 * high:.1f}" != text:
        text += f" to {100 * high:.1f}"
    return text + "%"


def report(args):
    gates = read_gates(args.gates)
    duty, hold = read_run(args.log)
    scopes = {level: names.split(",") for level, names in args.scope}
    activity = {level: read_activity(Path(folder)) for level, folder in args.activity}
    power = {level: read_power(Path(folder)) for level, folder in args.activity}
    members = defaultdict(list)
    clocks = defaultdict(list)
    for line in power_groups.need(args.gates.with_suffix(".registers.tsv"), "register list").read_text().splitlines():
        level, gate, kind, name = line.split("\t")
        (members if kind == "register" else clocks)[(level, gate)].append(name)
    rows = []
    for gate in gates:
        level = gate["level"]
        if level not in scopes:
            raise power_groups.InputError(f"no instance of {level} given")
        paths = [BENCH + (f".{scope}" if scope != "-" else "") + f".{gate['clock_gate']}" for scope in scopes[level]]
        for path in paths:
            if path not in duty:
                raise power_groups.InputError(f"{args.log}: no GATE DUTY line for {path}")
        path = paths[0]
        edges, enabled = duty[path]
        others = [duty[other][1] / max(1, duty[other][0]) for other in paths]
        width, gated, changed_edges, changed_bits = hold.get(path, (0, enabled, 0, 0))
        if gated != enabled:
            raise power_groups.InputError(f"{args.log}: {path} has {enabled} gated edges, its probe {gated}")
        words = [value for name, value in hold.items() if name.startswith(path + ":")]
        if width and sum(word[0] for word in words) != width:
            raise power_groups.InputError(f"{args.log}: the words of {path} do not add up to its {width} registers")
        word_changes = sum(word[0] * word[2] for word in words)
        rows.append({
            "level": level,
            "clock_gate": gate["clock_gate"],
            "cells": int(gate["cells"]),
            "registers": int(gate["registers"]),
            "probed": width,
            "words": len(words),
            "clock_edges": edges,
            "enabled_edges": enabled,
            "duty": enabled / max(1, edges),
            "duty_min": min(others),
            "duty_max": max(others),
            "changed_edges": changed_edges,
            "changed_share": changed_edges / max(1, enabled),
            "word_share": word_changes / max(1, width * enabled),
            "bit_share": changed_bits / max(1, width * enabled),
        })
        if level in activity:
            edges_gate_level, share = gate_level(activity[level], gate["clock_gate"], members[(level, gate["clock_gate"])])
            rows[-1]["gate_level_enabled_edges"] = round(edges_gate_level)
            rows[-1]["gate_level_bit_share"] = share
            if abs(edges_gate_level - enabled) > max(2.0, 0.005 * enabled) or \
                    (width and abs(share - rows[-1]["bit_share"]) > 0.005):
                raise power_groups.InputError(
                    f"{path}: {enabled} enabled edges and {100 * rows[-1]['bit_share']:.2f}% of bits changed here, "
                    f"{edges_gate_level:.0f} and {100 * share:.2f}% in the gate-level run {dict(args.activity)[level]}")
            key = (level, gate["clock_gate"])
            rows[-1]["register_mw"] = sum(power[level][name] for name in members[key])
            rows[-1]["clock_mw"] = sum(power[level][name] for name in clocks[key])
        else:
            for name in ("gate_level_enabled_edges", "gate_level_bit_share", "register_mw", "clock_mw"):
                rows[-1][name] = ""
    args.out.mkdir(parents=True, exist_ok=True)
    with (args.out / "gate_duty.csv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    header = ["clock gate", "gates", "registers", "enabled", "any changed", "word changed", "bit changed",
              "registers and tree, mW"]
    body = []
    for level in dict.fromkeys(row["level"] for row in rows):
        body.append([f"**{level}**"] + [""] * (len(header) - 1))
        siblings = defaultdict(list)
        for row in rows:
            if row["level"] == level:
                siblings[re.sub(r"\[\d+\]", "[*]", row["clock_gate"])].append(row)
        for name, group in sorted(siblings.items(), key=lambda item: -sum(row["registers"] for row in item[1])):
            probed = all(row["probed"] for row in group)
            powered = all(row["register_mw"] != "" for row in group)
            body.append([
                name,
                str(len(group)),
                str(sum(row["registers"] for row in group)),
                spread(group, "duty_min", "duty_max"),
                spread(group, "changed_share") if probed else "-",
                spread(group, "word_share") if probed else "-",
                spread(group, "bit_share") if probed else "-",
                f"{sum(row['register_mw'] + row['clock_mw'] for row in group):.3f}" if powered else "-",
            ])
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for line in body:
        lines.append("  ".join([line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]))
    lines.append(rule)
    (args.out / "gate_duty.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    compared = [row for row in rows if row["gate_level_enabled_edges"] != ""]
    if compared:
        print(f"gate_duty: {len(compared)} clock gates agree with the gate-level runs, enabled edges within "
              f"{max(abs(row['gate_level_enabled_edges'] - row['enabled_edges']) for row in compared)}, bits changed within "
              f"{100 * max(abs(row['gate_level_bit_share'] - row['bit_share']) for row in compared if row['probed']):.3f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("probes", help="clock gates of the final netlists and the bench's probes of them")
    make.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "SCOPE"),
                      help="a level, its final netlist and its instance below the bench's design ('-' for the top)")
    make.add_argument("--lef", action="append", required=True)
    make.add_argument("--out", type=Path, required=True, help="SystemVerilog of the probes")
    make.add_argument("--gates", type=Path, required=True, help="CSV of the clock gates")
    table = commands.add_parser("report", help="duty and register changes from the workload run's log")
    table.add_argument("--gates", type=Path, required=True)
    table.add_argument("--log", type=Path, required=True)
    table.add_argument("--scope", nargs=2, action="append", required=True, metavar=("NAME", "SCOPES"),
                       help="a level's instances below the bench's design, the probed one first, comma-separated")
    table.add_argument("--activity", nargs=2, action="append", default=[], metavar=("NAME", "RUN"),
                       help="a whole sign-off run of the level, whose gate-level activity is set beside")
    table.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        probes(args) if args.command == "probes" else report(args)
    except power_groups.InputError as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
