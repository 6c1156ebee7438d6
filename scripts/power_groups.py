#!/usr/bin/env python3
"""Power of every level and of the whole block by group, from the whole sign-off runs."""

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

# whole sign-off runs under BUILD/signoff, and how the block is made of them
LEVELS = ("rau_lane", "rau_prefix-a", "rau_prefix-b", "rau-a", "rau-b")
LANES = 4
BLOCKS = {"a": ("rau-a", "rau_prefix-a"), "b": ("rau-b", "rau_prefix-b")}
TITLES = {
    "rau_lane": "lane",
    "rau_prefix-a": "prefix A",
    "rau_prefix-b": "prefix B",
    "rau-a": "top A",
    "rau-b": "top B",
    "block-a": "block A",
    "block-b": "block B",
}

# masters
REGISTER = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB)")
SRAM = re.compile(r"^fakeram")
PARTITION = re.compile(r"^(rau_lane|rau_prefix)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_CLOCK_PIN = "CLK"

# names that the flow's steps give the cells they add, as in the cell account
HOLD = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(input|output|load_slew|max_length|max_cap|fanout|wire|rebuffer|split)\d+$")
TRIM = re.compile(r"^clk_(delay|gate|fine|half)_\d+$")

GROUPS = (
    ("clock", "clock tree"),
    ("clock/gates", "clock gates"),
    ("clock/tree", "tree buffers and inverters"),
    ("clock/trim", "delay steps and trim buffers"),
    ("register", "registers"),
    ("register/scan", "scan flip-flops"),
    ("register/plain", "other flip-flops and latches"),
    ("logic", "combinational"),
    ("logic/gates", "logic"),
    ("logic/repeaters", "repeaters"),
    ("logic/hold", "hold cells"),
    ("logic/physical", "tap, fill and decap cells"),
    ("sram", "SRAMs, Liberty"),
    ("sram_allowance", "SRAMs, specification's allowance"),
    ("partition", "partitions, their own runs"),
)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class InputError(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise InputError(f"no {what}: {path}")
    return path


def read_lef_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in need(Path(path), "LEF").read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                directions[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin:
                directions[master][pin] = words[1].upper()
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    if not directions:
        raise InputError("no cell in the LEF files")
    return directions


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    """{instance: master} and {instance: {pin: [nets]}} of a flat netlist."""
    text = need(path, "netlist").read_text()
    masters = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        name = plain(match.group(2))
        connections = {}
        for pin, nets in PIN.findall(match.group(3)):
            connections[pin] = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
        masters[name] = master
        pins[name] = connections
    if not masters:
        raise InputError(f"no cell in the netlist {path}")
    return masters, pins


def trace_clocks(masters, pins, directions, sources):
    """Instances on the clock network and the registers and macros that it clocks.

    From each clock port the nets are followed through every cell that a
    clock reaches at an input, except at a register's clock pin, a clock
    gate's enable or a macro's pin, where the clock ends.
    """
    loads = defaultdict(list)
    for name, connections in pins.items():
        cell_pins = directions.get(masters[name])
        for pin, nets in connections.items():
            if cell_pins is not None and cell_pins.get(pin, "INPUT") == "OUTPUT":
                continue
            for net in nets:
                loads[net].append((name, pin))
    network = set()
    sinks = set()
    odd = []
    seen = set(sources)
    queue = deque(sources)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, ()):
            master = masters[name]
            if master not in directions or SRAM.match(master) or PARTITION.match(master):
                sinks.add(name)
                continue
            if REGISTER.match(master):
                if pin == REGISTER_CLOCK_PIN:
                    sinks.add(name)
                else:
                    odd.append(f"{name}/{pin} (clock into a register's data pin)")
                continue
            if CLOCK_GATE.match(master) and pin != "CLK":
                odd.append(f"{name}/{pin} (clock into a clock gate's enable)")
                continue
            if not (CLOCK_GATE.match(master) or REPEATER_MASTER.match(master)):
                odd.append(f"{name} ({master}, logic on the clock network)")
            network.add(name)
            for out, nets in pins[name].items():
                if directions[master].get(out) == "OUTPUT":
                    for next_net in nets:
                        if next_net not in seen:
                            seen.add(next_net)
                            queue.append(next_net)
    return network, sinks, odd


def gate_fanout(masters, pins, directions, network):
    """For each clock gate on the network, the registers, macros and tree cells behind it."""
    loads = defaultdict(list)
    for name, connections in pins.items():
        cell_pins = directions.get(masters[name], {})
        for pin, nets in connections.items():
            if cell_pins.get(pin, "INPUT") != "OUTPUT":
                for net in nets:
                    loads[net].append((name, pin))
    fanout = {}
    for gate in sorted(name for name in network if CLOCK_GATE.match(masters[name])):
        registers = []
        macros = []
        tree = []
        queue = deque(pins[gate].get("GCLK", []))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, ()):
                master = masters[name]
                if REGISTER.match(master) and pin == REGISTER_CLOCK_PIN:
                    registers.append(name)
                elif master not in directions or SRAM.match(master) or PARTITION.match(master):
                    macros.append(name)
                elif name in network and not CLOCK_GATE.match(master):
                    tree.append(name)
                    for out, nets in pins[name].items():
                        if directions[master].get(out) == "OUTPUT":
                            for next_net in nets:
                                if next_net not in seen:
                                    seen.add(next_net)
                                    queue.append(next_net)
        fanout[gate] = (registers, macros, tree)
    return fanout


def read_instances(path):
    rows = []
    with need(path, "power table").open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power that is not a number") from None
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append((plain(fields[0]), fields[1], *values[:3]))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_clock_sources(path):
    sources = []
    for line in need(path, "clock report").read_text().splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"] and len(words) == 4:
            sources.append(words[1])
    if not sources:
        raise InputError(f"{path}: no CLOCK line")
    return sources


def figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no figure {name}") from None


def read_report(path):
    try:
        report = json.loads(need(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    for key in ("verdict", "figures", "inputs"):
        if key not in report:
            raise InputError(f"{path}: no {key}")
    return report


def sha256(path):
    digest = hashlib.sha256()
    with need(path, "layout").open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_of(report, build, path):
    """The final DEF that the run read, under BUILD, checked against the run's own hash.
    A level's layout stands directly in its folder of the build (build/LEVEL/final.def);
    an ECO's run also reads the start of its frozen check, a layout further down
    (build/base/...), which is not the layout that it judges."""
    finals = [name for name in report["inputs"] if name.endswith("/final.def") and len(Path(name).parts) == 3]
    if len(finals) != 1:
        raise InputError(f"{path}: {len(finals)} final.def inputs, not one")
    relative = Path(finals[0])
    if relative.parts[0] != "build":
        raise InputError(f"{path}: the layout {relative} is not under build/")
    layout = build.joinpath(*relative.parts[1:])
    if sha256(layout) != report["inputs"][finals[0]]:
        raise InputError(f"{layout} is not the layout that the run {path.parent.name} read")
    return layout


def group_of(name, master, network):
    if name in network:
        if CLOCK_GATE.match(master):
            return "clock/gates"
        if TRIM.match(name):
            return "clock/trim"
        return "clock/tree"
    if REGISTER.match(master):
        return "register/scan" if master.startswith("SDF") else "register/plain"
    if SRAM.match(master):
        return "sram"
    if PARTITION.match(master):
        return "partition"
    if PHYSICAL.match(master):
        return "logic/physical"
    if HOLD.match(name):
        return "logic/hold"
    if REPEATER.match(name):
        return "logic/repeaters"
    return "logic/gates"


def analyse_level(build, level, directions):
    folder = build / "signoff" / level
    report_path = folder / "report.json"
    report = read_report(report_path)
    if report["verdict"] != "PASS":
        raise InputError(f"{report_path}: verdict {report['verdict']}, not PASS")
    figures = {name: figure(report, name, report_path)
               for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                            "macro_power_mw", "workload_ns")}
    layout = layout_of(report, build, report_path)
    masters, pins = read_netlist(layout.with_suffix(".v"))
    sources = read_clock_sources(folder / "power" / "clocks.log")
    missing = [source for source in sources if not any(source in nets for connections in pins.values()
                                                        for nets in connections.values())]
    if missing:
        raise InputError(f"{layout.with_suffix('.v')}: clock {' '.join(missing)} reaches no cell")
    network, sinks, odd = trace_clocks(masters, pins, directions, sources)
    rows = read_instances(folder / "power" / "instances.tsv")

    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    listed = set()
    for name, master, internal, switching, leakage in rows:
        if name not in masters:
            if not PHYSICAL.match(master):
                raise InputError(f"{level}: {name} ({master}) is in the power table, not in the netlist")
        elif masters[name] != master:
            raise InputError(f"{level}: {name} is {master} in the power table, {masters[name]} in the netlist")
        listed.add(name)
        entry = power[group_of(name, master, network)]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    unlisted = sorted(set(masters) - listed)
    if unlisted:
        raise InputError(f"{level}: {len(unlisted)} netlist instances not in the power table, first {unlisted[0]}")
    table_mw = sum(sum(entry[1:]) for entry in power.values())
    cells_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(table_mw - cells_mw) > 1e-3 * max(1.0, cells_mw):
        raise InputError(f"{level}: the power table adds up to {table_mw:.4f} mW, the run's cells to {cells_mw:.4f} mW")
    added = figures["power_mw"] - table_mw
    if added < -1e-3:
        raise InputError(f"{level}: the run's power is below its own table's")
    sram_count = power["sram"][0]
    if sram_count:
        power["sram_allowance"] = [sram_count, added, 0.0, 0.0]
    elif power["partition"][0]:
        power["partition"] = [power["partition"][0], added, 0.0, 0.0]
    elif added > 1e-3:
        raise InputError(f"{level}: {added:.3f} mW of the run's power has no macro to belong to")
    unclocked = sorted(name for name, master in masters.items()
                       if REGISTER.match(master) and name not in sinks)
    gates = gate_fanout(masters, pins, directions, network)
    return {
        "level": level,
        "figures": figures,
        "power": dict(power),
        "odd": odd,
        "unclocked": unclocked,
        "registers": sum(1 for name, master in masters.items() if REGISTER.match(master)),
        "gates": {name: (len(registers), len(macros)) for name, (registers, macros, _) in gates.items()},
        "layout": layout,
        "instances": len(rows),
    }


def totals(power):
    """{group: [cells, dynamic mW, leakage mW]} with the parent groups summed."""
    result = {}
    for key, _ in GROUPS:
        parts = [value for name, value in power.items() if name == key or name.startswith(key + "/")]
        result[key] = [sum(part[0] for part in parts), sum(part[1] + part[2] for part in parts),
                       sum(part[3] for part in parts)]
    result["leakage"] = [0, sum(entry[3] for entry in power.values()), 0.0]
    result["leakage/sram"] = [power.get("sram", [0])[0], power.get("sram", [0, 0.0, 0.0, 0.0])[3], 0.0]
    result["total"] = [0, sum(sum(entry[1:]) for entry in power.values()), 0.0]
    return result


def combine(parts):
    result = {}
    for weight, level_totals in parts:
        for key, (cells, dynamic, leakage) in level_totals.items():
            entry = result.setdefault(key, [0, 0.0, 0.0])
            entry[0] += weight * cells
            entry[1] += weight * dynamic
            entry[2] += weight * leakage
    return result


def checkout_commit(build):
    try:
        out = subprocess.run(["git", "-C", str(build.absolute().parent), "rev-parse", "--short", "HEAD"],
                             capture_output=True, text=True, check=True)
        return out.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def write_tables(out, build, results, columns):
    out.mkdir(parents=True, exist_ok=True)
    with (out / "power_groups_detail.csv").open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["level", "group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for level, result in results.items():
            for key, _ in GROUPS:
                if key in result["power"]:
                    cells, internal, switching, leakage = result["power"][key]
                    writer.writerow([level, key, cells, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}",
                                     f"{internal + switching + leakage:.4f}"])
    with (out / "clock_gates.csv").open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["level", "clock_gate", "registers", "macros"])
        for level, result in results.items():
            for gate, (registers, macros) in sorted(result["gates"].items()):
                writer.writerow([level, gate, registers, macros])

    names = list(columns)
    rows = [(key, label) for key, label in GROUPS] + [("leakage", "leakage, all cells"),
                                                        ("leakage/sram", "of which SRAMs"), ("total", "total")]
    with (out / "power_groups.csv").open("w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["group"] + [f"{name}_mw" for name in names] + [f"{name}_cells" for name in names])
        for key, label in rows:
            writer.writerow([key] + [f"{columns[name][key][1]:.4f}" for name in names]
                            + [columns[name][key][0] for name in names])

    header = ["group (mW)"] + [TITLES[name] for name in names]
    body = []
    for key, label in rows:
        values = [columns[name][key][1] for name in names]
        if key != "total" and not any(abs(value) >= 5e-4 for value in values):
            continue
        text = label if "/" not in key else "   " + label
        body.append([text] + [f"{value:.3f}" if abs(value) >= 5e-4 else "0" for value in values])
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in body:
        lines.append("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
    lines.append(rule)
    lines.append("")
    lines.append(f"Build folder {build.resolve()}, checkout at {checkout_commit(build)}.")
    (out / "power_groups.rst").write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder with signoff/LEVEL of each whole run")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells and SRAMs")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        results = {level: analyse_level(args.build, level, directions) for level in LEVELS}
        columns = {level: totals(result["power"]) for level, result in results.items()}
        for block, (top, prefix) in BLOCKS.items():
            expected = LANES * results["rau_lane"]["figures"]["power_mw"] + results[prefix]["figures"]["power_mw"]
            counted = results[top]["power"].get("partition", [0, 0.0])[1]
            if abs(expected - counted) > 1e-3 * expected:
                raise InputError(f"{top} counts {counted:.3f} mW for its partitions, its partition runs "
                                 f"under {args.build} give {expected:.3f} mW")
            own = dict(columns[top])
            own["partition"] = [own["partition"][0], 0.0, 0.0]
            own["total"] = [0, own["total"][1] - counted, 0.0]
            columns[top] = own
            columns[f"block-{block}"] = combine([(1, own), (1, columns[prefix]), (LANES, columns["rau_lane"])])
        for key in columns:
            columns[key]["total"][0] = sum(value[0] for name, value in columns[key].items()
                                           if "/" not in name and name not in ("leakage", "total"))
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    lines = write_tables(args.out, args.build, results, columns)
    print("\n".join(lines))
    for level, result in results.items():
        for text in result["odd"][:5]:
            print(f"{level}: {text}")
        if result["unclocked"]:
            print(f"{level}: {len(result['unclocked'])} registers the clock does not reach, first {result['unclocked'][0]}")
        gated = sum(registers for registers, _ in result["gates"].values())
        print(f"{level}: {len(result['gates'])} clock gates over {gated} of {result['registers']} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
