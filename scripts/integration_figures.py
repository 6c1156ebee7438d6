#!/usr/bin/env python3
"""Figures of the integration notes, from the levels' sign-off runs, the flat timing sessions and the flat drop."""

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import Def  # noqa: E402

RUNS = ("rau_lane", "rau_prefix-a", "rau_prefix-b", "rau-a", "rau-b")
LEVEL = {"rau_lane": "rau_lane", "rau_prefix-a": "rau_prefix", "rau_prefix-b": "rau_prefix", "rau-a": "rau", "rau-b": "rau"}
REVISIONS = ("a", "b")
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
MIRRORS = (("u_lane0", "u_lane3"), ("u_lane1", "u_lane2"))
SUPPLY_VOLTS = 0.7

# interfaces by the pins that a path starts or ends at, for each level
INTERFACES = (
    ("prefix fill", {"rau": ["pf_*"], "rau_prefix": ["pf_*"]}),
    ("west broadcast", {"rau": ["u_prefix/bkw_*", "u_prefix/bvw_*", "u_lane0/bk_*", "u_lane0/bv_*",
                                "u_lane1/bk_*", "u_lane1/bv_*"],
                        "rau_prefix": ["bkw_*", "bvw_*"]}),
    ("east broadcast", {"rau": ["u_prefix/bke_*", "u_prefix/bve_*", "u_lane2/bk_*", "u_lane2/bv_*",
                                "u_lane3/bk_*", "u_lane3/bv_*"],
                        "rau_prefix": ["bke_*", "bve_*"]}),
    ("broadcast into a lane", {"rau_lane": ["bk_*", "bv_*"]}),
    ("feature bus", {"rau": ["fbw_*", "fbe_*"]}),
    ("candidate input", {"rau": ["cand_*"]}),
    ("candidate link", {"rau": ["u_lane*/cl_*"], "rau_lane": ["cl_*"]}),
    ("result link", {"rau": ["u_lane*/rl_*"], "rau_lane": ["rl_*"]}),
    ("results", {"rau": ["res_*"]}),
    ("AHB-Lite", {"rau": ["ahb_*"]}),
)

# each lane copy's own pins at the top, and the prefix partition's two broadcast copies
LANE_GROUPS = (("broadcast", ["b[kv]_*"]), ("candidate link", ["cl_*"]), ("result link", ["rl_*"]))
PREFIX_COPIES = (("key", "bkw_*", "bke_*"), ("value", "bvw_*", "bve_*"))

PIN_GROUPS = (
    ("prefix fill", ["pf_*"]),
    ("candidate input", ["cand_*"]),
    ("results", ["res_*"]),
    ("core clock and reset", ["clk", "rst_n"]),
    ("scan", ["scan_*"]),
    ("AHB-Lite", ["ahb_*"]),
    ("fabric clock, resets", ["hclk", "hresetn", "fb_rst_n"]),
    ("feature bus, west", ["fbw_*"]),
    ("feature bus, east", ["fbe_*"]),
)
SUPPLY_PINS = ("VDD", "VSS")

TIMING_ROWS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
               "register", "sdc", "sink", "slack", "width", "worst"}


class Failure(Exception):
    pass


def need(mapping, key, where):
    if key not in mapping:
        raise Failure(f"{where} has no {key}")
    return mapping[key]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, name):
    found = {}
    for value in values:
        key, equal, text = value.partition("=")
        if not equal or not text:
            raise Failure(f"{name} {value}: give RUN=VALUE")
        found.setdefault(key, []).append(text)
    return found


# sign-off runs

class Run:
    def __init__(self, folder, name):
        self.name = name
        self.level = LEVEL[name]
        self.folder = folder / name
        path = self.folder / "report.json"
        if not path.is_file():
            raise Failure(f"no sign-off run {self.folder} (no report.json)")
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise Failure(f"{path} cannot be read: {error}")
        self.verdict = need(report, "verdict", path)
        self.figures = need(report, "figures", path)
        self.checks = need(report, "checks", path)
        self.inputs = need(report, "inputs", path)
        self.path = path
        self.sessions = {}
        self.sram = set()
        self.partitions = set()
        corners = [corner for corner in CORNER_NAMES if (self.folder / "timing" / "func" / corner).is_dir()]
        if "SS" not in corners or "FF" not in corners:
            raise Failure(f"{self.folder}/timing/func lacks the slow or the fast corner (found {corners or 'none'})")
        for corner in corners:
            self.sessions[corner] = self.read_timing(self.folder / "timing" / "func" / corner / "sta.tsv")

    def figure(self, key):
        value = need(self.figures, key, f"{self.path} figures")
        if not isinstance(value, (int, float)):
            raise Failure(f"{self.path}: figure {key} is not a number")
        return float(value)

    def read_timing(self, path):
        if not path.is_file():
            raise Failure(f"no timing table {path}")
        rows = []
        worst = {}
        with path.open() as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in TIMING_ROWS:
                    raise Failure(f"{path}:{number}: cannot read the line {line.strip()[:80]!r}")
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                        raise Failure(f"{path}:{number}: cannot read the slack row {line.strip()[:80]!r}")
                    try:
                        value = float(fields[4]) * 1e3
                    except ValueError:
                        raise Failure(f"{path}:{number}: slack {fields[4]!r} is not a number")
                    rows.append((fields[1], value, fields[5], fields[6]))
                elif kind == "worst":
                    if len(fields) != 3:
                        raise Failure(f"{path}:{number}: cannot read the worst row {line.strip()[:80]!r}")
                    worst[fields[1]] = fields[2]
                elif kind == "cell" and len(fields) > 3:
                    if fields[1].startswith("fakeram"):
                        self.sram.update(fields[3:])
                    elif fields[1] in ("rau_lane", "rau_prefix"):
                        self.partitions.update(fields[3:])
        for side in ("max", "min"):
            if side not in worst:
                raise Failure(f"{path} has no worst {side} row")
            if not any(row[0] == side for row in rows):
                raise Failure(f"{path} has no {side} slack row")
        return rows

    def estimate(self, end, start):
        """What a path's figure rests on beyond the layout: a partition's view or an SRAM's typical view."""
        touched = {instance_of(end), instance_of(start)}
        if touched & self.partitions:
            return "view"
        if touched & self.sram:
            return "SRAM"
        return ""

    def worst(self, side, patterns=None):
        """(ps, corner, end, start, estimate) of the worst functional path at the pins, over the corners."""
        best = None
        for corner, rows in self.sessions.items():
            for row_side, value, end, start in rows:
                if row_side != side or (patterns is not None and not (matches(end, patterns) or matches(start, patterns))):
                    continue
                if best is None or value < best[0]:
                    best = (value, corner, end, start)
        if best is None:
            return None
        return best + (self.estimate(best[2], best[3]),)

    def drop(self, net):
        for item in need(self.checks, "ir", self.path)["items"]:
            if item.get("name") == f"drop/{net}":
                match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", item.get("text", ""))
                if not match:
                    raise Failure(f"{self.path}: cannot read the drop item {item.get('text')!r}")
                return float(match[1]), float(match[2]), match[4]
        raise Failure(f"{self.path}: the ir check has no drop/{net} item")


def verify_commit(run, commit, root):
    """The run's inputs that the repository tracks must equal their content at the commit."""
    try:
        full = subprocess.run(["git", "-C", str(root), "rev-parse", "--verify", "--quiet", commit + "^{commit}"],
                              capture_output=True, text=True, check=True).stdout.strip()
        at_commit = set(subprocess.run(["git", "-C", str(root), "ls-tree", "-r", "--name-only", full],
                                       capture_output=True, text=True, check=True).stdout.split())
        at_head = set(subprocess.run(["git", "-C", str(root), "ls-files"],
                                     capture_output=True, text=True, check=True).stdout.split())
    except subprocess.CalledProcessError:
        raise Failure(f"{run.name}: {commit} is not a commit of {root}")
    checked = 0
    for path, digest in sorted(run.inputs.items()):
        if path in at_commit:
            content = subprocess.run(["git", "-C", str(root), "show", f"{full}:{path}"], capture_output=True,
                                     check=True).stdout
            if hashlib.sha256(content).hexdigest() != digest:
                raise Failure(f"{run.name}: {path} as the run read it differs from commit {commit}")
            checked += 1
        elif path in at_head:
            raise Failure(f"{run.name}: {path}, which the run read, is not in commit {commit}")
    return full[:7], checked


def verify_file(run, path):
    """A file measured for a run must be the one that the run read."""
    path = Path(path)
    tail = "/".join(path.parts[-2:])
    keys = [key for key in run.inputs if key == tail or key.endswith("/" + tail)]
    if not keys:
        raise Failure(f"{run.name}: no input of the run ends in {tail}")
    if not path.is_file():
        raise Failure(f"{run.name}: no file {path}")
    # an ECO run reads its base's layout as well as its own, under the same
    # last two parts of the path: the content tells which one was measured
    digest = sha256(path)
    read = [key for key in keys if run.inputs[key] == digest]
    if len(read) != 1:
        raise Failure(f"{run.name}: {path} is not the {' or '.join(keys)} that the run read")


# the project's own measurements and the flat analyses

def read_measure(path):
    utilization = {}
    channels = {}
    if not path.is_file():
        raise Failure(f"no measurement file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"utilization/(\S+): ([\d.]+)% \(cells ([\d.]+) um2, core ([\d.]+) um2, "
                                 r"macros ([\d.]+) um2\)", line):
            utilization[match[1]] = float(match[2])
        elif match := re.fullmatch(r"channels/(\S+): (.+?)\s+([\d.]+) um", line):
            channels.setdefault(match[1], []).append((match[2], float(match[3])))
        else:
            raise Failure(f"{path}:{number}: cannot read the line {line[:80]!r}")
    for name in ("rau_lane", "rau_prefix-a", "rau_prefix-b"):
        need(utilization, name, f"{path} utilization")
    for name in ("rau-a", "rau-b"):
        need(channels, name, f"{path} channels")
    return utilization, channels


def read_flat_session(folder):
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise Failure(f"no flat timing session {folder} (no summary.txt)")
    values = {}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match:
            raise Failure(f"{summary}:{number}: cannot read the line {line[:80]!r}")
        values[match[1]] = match[2]
    session = {}
    for key in ("setup_worst", "hold_worst", "setup_crossing_worst", "hold_crossing_worst"):
        text = need(values, key, summary)
        try:
            session[key] = None if text == "none" else float(text)
        except ValueError:
            raise Failure(f"{summary}: {key} {text!r} is not a number")
    session["drivers_partial"] = values.get("drivers_partial")

    clocks = folder / "clocks.tsv"
    if not clocks.is_file():
        raise Failure(f"no clock table {clocks}")
    arrivals = {}
    lines = clocks.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "level", "kind", "clock", "early_ps", "late_ps"]:
        raise Failure(f"{clocks}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, level, kind, clock, early, late = fields
            middle = (float(early) + float(late)) / 2
        except ValueError:
            raise Failure(f"{clocks}:{number}: cannot read the line {line[:80]!r}")
        if kind == "register" and clock == "clk":
            arrivals.setdefault(level, []).append(middle)
    session["arrival"] = {}
    for level in ("top", "u_prefix") + LANES:
        found = need(arrivals, level, f"{clocks} registers on clk of")
        session["arrival"][level] = sum(found) / len(found)
    return session


def read_flat_drop(folder):
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise Failure(f"no flat drop {folder} (no summary.txt)")
    drop = {"power": {}, "levels": {}}
    for number, line in enumerate(summary.read_text().splitlines(), 1):
        if match := re.fullmatch(r"\s+power_(\w+)_mw ([\d.]+)", line):
            drop["power"][match[1]] = float(match[2])
        elif re.fullmatch(r"\s+cells_with_power \d+", line):
            pass
        elif match := re.fullmatch(r"\s+(VDD|VSS)\s+(\S+)\s+([\d.]+) mV\s+([\d.]+)%\s+at (.+)", line):
            drop["levels"][(match[1], match[2])] = (float(match[4]), match[5])
        elif re.fullmatch(r"(PASS|FAIL)\s+(VDD|VSS)\s+worst .+", line) or re.fullmatch(r"\d+ passed, \d+ failed", line):
            pass
        else:
            raise Failure(f"{summary}:{number}: cannot read the line {line[:80]!r}")
    for net in ("VDD", "VSS"):
        for level in ("top", "u_prefix") + LANES:
            need(drop["levels"], (net, level), f"{summary} drops")
    return drop


def read_pins(path):
    layout = Def(str(path))
    x0, y0, x1, y1 = layout.die
    pins = {}
    for name, (place, layers, shapes) in layout.pins.items():
        if name in SUPPLY_PINS:
            continue
        if not place:
            raise Failure(f"{path}: pin {name} is not placed")
        x, y, _ = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("north", "south") else y
        pins[name] = (edge, layers[0] if layers else "", layout.microns(along), (x, y))
    return pins, layout.microns(y1 - y0)


# tables

def signed(value):
    return "n/a" if value is None else f"{value:+.1f}"


def slack_text(worst):
    if worst is None:
        return "none"
    value, _, _, _, estimate = worst
    return signed(value) + (" est." if estimate else "")


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def part(name, lines):
    return [f".. part: {name}", ""] + lines + ["", f".. end: {name}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("--flat-timing", type=Path, required=True, help="folder of the flat timing sessions")
    parser.add_argument("--flat-drop", type=Path, required=True, help="folder of the flat drop, one folder a revision")
    parser.add_argument("--measure", type=Path, required=True, help="output of the utilization and channel scripts")
    parser.add_argument("--layout", action="append", default=[], help="RUN=DEF: the layout measured for a run")
    parser.add_argument("--file", action="append", default=[], help="RUN=FILE: another file measured for a run")
    parser.add_argument("--commit", required=True, help="commit of every run, unless --run-commit names another")
    parser.add_argument("--run-commit", action="append", default=[], help="RUN=COMMIT")
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout that holds the commits")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        text = figures(args)
    except Failure as failure:
        print(f"integration_figures: {failure}")
        return 1
    args.out.write_text(text)
    print(f"integration_figures: {args.out} from {args.signoff}, {args.flat_timing} and {args.flat_drop}")
    return 0


def figures(args):
    runs = {name: Run(args.signoff, name) for name in RUNS}

    # provenance: commits, and the layouts and views that were measured
    commits = {name: args.commit for name in RUNS}
    for name, values in pairs(args.run_commit, "--run-commit").items():
        if name not in runs or len(values) != 1:
            raise Failure(f"--run-commit {name}: name one commit of a run of {', '.join(RUNS)}")
        commits[name] = values[0]
    checked = {}
    for name, run in runs.items():
        commits[name], checked[name] = verify_commit(run, commits[name], args.root)
    layouts = pairs(args.layout, "--layout")
    for name, paths in list(layouts.items()) + list(pairs(args.file, "--file").items()):
        if name not in runs:
            raise Failure(f"{name} is not a run of {', '.join(RUNS)}")
        for path in paths:
            verify_file(runs[name], path)
    for name in ("rau-a", "rau-b"):
        if len(layouts.get(name, [])) != 1:
            raise Failure(f"give the layout of {name} once with --layout")

    utilization, channels = read_measure(args.measure)
    flat = {}
    for revision in REVISIONS:
        for corner in ("slow", "fast"):
            flat[(revision, corner)] = read_flat_session(args.flat_timing / f"{revision}_func_{corner}")
    drops = {revision: read_flat_drop(args.flat_drop / revision) for revision in REVISIONS}

    # a flat analysis older than a layout of its revision cannot have read that layout
    earlier = []
    for revision in REVISIONS:
        measured = [Path(path) for name in ("rau_lane", f"rau_prefix-{revision}", f"rau-{revision}")
                    for path in layouts.get(name, [])]
        newest = max(path.stat().st_mtime for path in measured)
        summaries = [args.flat_timing / f"{revision}_func_{corner}" / "summary.txt" for corner in ("slow", "fast")]
        summaries.append(args.flat_drop / revision / "summary.txt")
        for summary in summaries:
            if summary.stat().st_mtime < newest:
                earlier.append(f"{summary.parent.name} of revision {revision.upper()}")
                print(f"integration_figures: {summary} is older than the layouts of revision {revision.upper()}")
    pins = {revision: read_pins(layouts[f"rau-{revision}"][0]) for revision in REVISIONS}

    out = [".. Generated by scripts/integration_figures.py; make integration-figures writes it again. Runs read: "
           + ", ".join(f"{name} at {commits[name]}" for name in RUNS) + f"; flat sessions {args.flat_timing}"
           + f" and {args.flat_drop}.", ""]

    out += part("runs", runs_part(runs, commits, checked, args, earlier))
    out += part("pins", pins_part(pins))
    out += part("insertion", insertion_part(runs, flat))
    out += part("power", power_part(runs, drops))
    strip = strip_parts(runs, flat, utilization, channels, drops)
    for name, lines in strip:
        out += part(name, lines)
    return "\n".join(out)


def runs_part(runs, commits, checked, args, earlier):
    rows = []
    for name, run in runs.items():
        rows.append((name, run.verdict, commits[name], checked[name],
                     f"{run.figure('die_width_um'):.2f} x {run.figure('die_height_um'):.2f}",
                     f"{int(run.figure('placed_cells')):,}"))
    lines = table(("run", "verdict", "commit", "sources checked", "die (um)", "placed cells"), rows)
    lines += ["", f"Flat timing from the sessions in ``{args.flat_timing}``, flat drop from ``{args.flat_drop}``. "
              "Neither records a commit of its own."]
    if earlier:
        lines[-1] += (" Some were made before the layouts of their revision's runs and belong to an earlier layout: "
                      + ", ".join(earlier) + ".")
    return lines


def pins_part(pins):
    (pins_a, height_a), (pins_b, height_b) = pins["a"], pins["b"]
    if set(pins_a) != set(pins_b):
        raise Failure("the two revisions have different pins: "
                      + ", ".join(sorted(set(pins_a) ^ set(pins_b))[:10]))
    grouped = {}
    for name in pins_a:
        group = next((label for label, patterns in PIN_GROUPS if matches(name, patterns)), None)
        if group is None:
            raise Failure(f"pin {name} belongs to no interface")
        grouped.setdefault(group, []).append(name)
    rows = []
    for label, _ in PIN_GROUPS:
        names = grouped.get(label, [])
        if not names:
            raise Failure(f"no pin of {label}")
        edges = sorted({pins_a[name][0] for name in names} | {pins_b[name][0] for name in names})
        layers = sorted({pins_a[name][1] for name in names})
        span_a = [pins_a[name][2] for name in names]
        span_b = [pins_b[name][2] for name in names]
        same = sum(pins_a[name][3] == pins_b[name][3] for name in names)
        rows.append((label, len(names), ", ".join(edges), ", ".join(layers),
                     f"{min(span_a):.3f} to {max(span_a):.3f}", f"{min(span_b):.3f} to {max(span_b):.3f}",
                     f"{same} of {len(names)}"))
    lines = table(("interface", "pins", "edge", "layer", "A (um)", "B (um)", "same place"), rows)
    lines += ["", f"Positions run west to east along the north and south edges and south to north along the west and "
              f"east edges, from the south-west corner. The top is {height_a:.2f} um high in revision A and "
              f"{height_b:.2f} um in revision B. Read from the layouts of rau-a and rau-b."]
    return lines


def insertion_part(runs, flat):
    rows = []
    for name, run in runs.items():
        clocks = ("clk", "hclk") if run.level == "rau" else ("clk",)
        for clock in clocks:
            rows.append((name, clock) + tuple(f"{run.figure(f'clock_arrival_{clock}_func_{corner}_ns') * 1e3:.1f}"
                                              for corner in CORNER_NAMES))
    lines = table(("run", "clock", "slow", "typical", "fast"), rows)
    lines += ["", "Mean clock arrival at the registers of each level from its own clock pin, functional mode, in ps. "
              "The top's figures count its own registers only.", ""]
    rows = []
    for level in ("top", "u_prefix") + LANES:
        rows.append((level,) + tuple(f"{flat[(revision, corner)]['arrival'][level]:.1f}"
                                     for revision in REVISIONS for corner in ("slow", "fast")))
    lines += table(("level", "A, slow", "A, fast", "B, slow", "B, fast"), rows)
    lines += ["", "Mean arrival of ``clk`` at each level's registers from the top's ``clk`` pin, in ps, from the flat "
              "timing sessions (each register midway between its early and late arrival)."]
    return lines


def power_part(runs, drops):
    rows = []
    for name in RUNS:
        run = runs[name]
        power = run.figure("power_mw")
        vdd = run.drop("VDD")
        vss = run.drop("VSS")
        rows.append((name, f"{power:.1f}", f"{power / SUPPLY_VOLTS:.1f}", f"{vdd[0]:.2f}", f"{vss[0]:.2f}",
                     f"{vdd[1]:.1f}"))
    lines = table(("run", "power (mW)", "current (mA)", "VDD drop (%)", "VSS drop (%)", "share (%)"), rows)
    lines += ["", f"Power of each level's workload at the typical corner, the SRAMs at the specification's assumption; "
              f"current at {SUPPLY_VOLTS} V. The drop is each run's own static analysis, a partition fed at its M6 pins "
              "and the top at its bumps with every partition drawing its whole current at its pins. All are estimates.",
              ""]
    rows = []
    for level in ("top", "u_prefix") + LANES:
        rows.append((level,) + tuple(f"{drops[revision]['levels'][(net, level)][0]:.2f}"
                                     for revision in REVISIONS for net in ("VDD", "VSS")))
    rows.append(("worst",) + tuple(f"{max(drops[revision]['levels'][(net, level)][0] for level in ('top', 'u_prefix') + LANES):.2f}"
                                   for revision in REVISIONS for net in ("VDD", "VSS")))
    lines += table(("level", "A, VDD (%)", "A, VSS (%)", "B, VDD (%)", "B, VSS (%)"), rows)
    agree = []
    for revision in REVISIONS:
        power = drops[revision]["power"]
        pairs_checked = [("prefix", power.get("u_prefix"), runs[f"rau_prefix-{revision}"].figure("power_mw")),
                         ("lane", power.get("u_lane0"), runs["rau_lane"].figure("power_mw"))]
        differ = [label for label, flat_mw, run_mw in pairs_checked if flat_mw is None or abs(flat_mw - run_mw) > 0.01]
        agree.append(f"revision {revision.upper()}: " + ("the partitions' power equals their runs'" if not differ
                                                         else "the power of " + " and ".join(differ)
                                                         + " differs from the run read here"))
    lines += ["", "Worst flat drop in each level's cells, in % of 0.7 V: one grid of all levels fed from the bumps, "
              "every cell at its own level's workload power, so each figure holds the drops of both levels "
              "(estimates). " + "; ".join(agree) + "."]
    return lines


def strip_parts(runs, flat, utilization, channels, drops):
    sides = (("max", "setup"), ("min", "hold"))

    # placement spread: mirrored lane copies at the top, and the prefix partition's two broadcast copies
    lane_rows = []
    lane_spread = {}
    for revision in REVISIONS:
        run = runs[f"rau-{revision}"]
        for label, patterns in LANE_GROUPS:
            for side, word in sides:
                worst = {lane: run.worst(side, [f"{lane}/{pattern}" for pattern in patterns]) for lane in LANES}
                if any(value is None for value in worst.values()):
                    raise Failure(f"{run.name}: no {word} path at the {label} pins of every lane")
                mirror = max(abs(worst[first][0] - worst[second][0]) for first, second in MIRRORS)
                values = [worst[lane][0] for lane in LANES]
                lane_spread[(label, side)] = max(lane_spread.get((label, side), 0.0), mirror)
                lane_rows.append((revision.upper(), label, word) + tuple(signed(value) for value in values)
                                 + (f"{max(values) - min(values):.1f}", f"{mirror:.1f}"))
    prefix_rows = []
    prefix_spread = {"max": 0.0, "min": 0.0}
    for revision in REVISIONS:
        run = runs[f"rau_prefix-{revision}"]
        for label, west, east in PREFIX_COPIES:
            for side, word in sides:
                west_worst = run.worst(side, [west])
                east_worst = run.worst(side, [east])
                if west_worst is None or east_worst is None:
                    raise Failure(f"{run.name}: no {word} path at the {label} broadcast pins of both copies")
                difference = abs(west_worst[0] - east_worst[0])
                prefix_spread[side] = max(prefix_spread[side], difference)
                prefix_rows.append((revision.upper(), label, word, signed(west_worst[0]), signed(east_worst[0]),
                                    f"{difference:.1f}"))

    # spread of an interface: the difference between its two mirrored copies in one run, the larger of the
    # two revisions; only the broadcast and the lane links have such copies
    spread = {}
    for side, word in sides:
        for label in ("west broadcast", "east broadcast"):
            spread[("rau", label, side)] = max(
                abs(runs[f"rau-{revision}"].worst(side, dict(INTERFACES)["west broadcast"]["rau"])[0]
                    - runs[f"rau-{revision}"].worst(side, dict(INTERFACES)["east broadcast"]["rau"])[0])
                for revision in REVISIONS)
            spread[("rau_prefix", label, side)] = prefix_spread[side]
        for label in ("candidate link", "result link"):
            spread[("rau", label, side)] = lane_spread[(label, side)]

    def judged(level, label, side, a, b):
        """(difference, spread, verdict) of a figure between the revisions."""
        if a is None or b is None:
            return None, "", ""
        if level == "rau_lane":
            return 0.0, "same run", ""
        difference = b[0] - a[0]
        if (level, label, side) not in spread:
            return difference, "none", "unseparated"
        width = spread[(level, label, side)]
        return difference, f"{width:.1f}", "within" if abs(difference) <= width else "beyond"

    # interfaces and levels, revision A against B
    verdicts = {"within": [], "beyond": [], "unseparated": []}
    interface_rows = []
    for label, levels in INTERFACES:
        for level, patterns in levels.items():
            name = {"rau": "top", "rau_prefix": "prefix", "rau_lane": "lane"}[level]
            run_a = runs["rau_lane" if level == "rau_lane" else f"{level}-a"]
            run_b = runs["rau_lane" if level == "rau_lane" else f"{level}-b"]
            cells = [label, name]
            for side, word in sides:
                a = run_a.worst(side, patterns)
                b = run_b.worst(side, patterns)
                difference, width, verdict = judged(level, label, side, a, b)
                cells += [slack_text(a), slack_text(b), signed(difference), width]
                if verdict:
                    verdicts[verdict].append(f"{label} {word} at the {name} level ({signed(difference)} ps)")
            interface_rows.append(tuple(cells))
    interface_lines = table(("interface", "level", "setup A", "setup B", "B - A", "spread", "hold A", "hold B",
                             "B - A", "spread"), interface_rows)
    interface_lines += ["", "Worst slack in ps over the slow, typical and fast corners of the functional mode, each "
                        "level timed in its own sign-off run. ``est.`` marks a path that starts or ends at a "
                        "partition's timing view (the top) or at an SRAM, whose view is typical only and derated. "
                        "``spread`` is the difference between the interface's mirrored copies in one run, the larger "
                        "of the two revisions (``none`` where the layout has no such copy)."]

    level_rows = []
    for level, name in (("rau_lane", "lane"), ("rau_prefix", "prefix"), ("rau", "top")):
        run_a = runs["rau_lane" if level == "rau_lane" else f"{level}-a"]
        run_b = runs["rau_lane" if level == "rau_lane" else f"{level}-b"]
        cells = [name]
        for side, word in sides:
            a = run_a.worst(side)
            b = run_b.worst(side)
            difference, width, verdict = judged(level, "", side, a, b)
            cells += [slack_text(a), slack_text(b), signed(difference), width]
            if verdict:
                verdicts[verdict].append(f"the {name} level's worst {word} ({signed(difference)} ps)")
        level_rows.append(tuple(cells))
    for corner in ("slow", "fast"):
        for key, name in (("worst", "flat"), ("crossing_worst", "flat, across a partition pin")):
            cells = [f"{name}, {corner}"]
            for side, word in sides:
                a = flat[("a", corner)][f"{word}_{key}"]
                b = flat[("b", corner)][f"{word}_{key}"]
                difference = None if a is None or b is None else b - a
                cells += [signed(a), signed(b), signed(difference), ""]
            level_rows.append(tuple(cells))
    level_lines = table(("level", "setup A", "setup B", "B - A", "spread", "hold A", "hold B", "B - A", "spread"),
                        level_rows)
    partial = sorted({str(session["drivers_partial"]) for session in flat.values() if session["drivers_partial"]})
    level_lines += ["", "Worst slack in ps, functional mode, over the corners of each level's own run; the flat rows "
                    "time every level at once with each partition's own extraction."
                    + (f" The flat sessions read here annotated {' and '.join(partial)} drivers of nets across a "
                       "partition pin only in part." if partial and partial != ["0"] else "")]

    spread_lines = table(("rev.", "pins", "check", "lane 0", "lane 1", "lane 2", "lane 3", "range", "mirror"),
                         lane_rows)
    spread_lines += ["", "Worst slack in ps at each lane copy's pins at the top, functional mode. Lanes 0 and 3, and "
                     "lanes 1 and 2, stand mirrored about the top's centre line, so ``mirror`` is the larger "
                     "difference between the two copies of a pair.", ""]
    spread_lines += table(("rev.", "stream", "check", "west copy", "east copy", "difference"), prefix_rows)
    spread_lines += ["", "Worst slack in ps at the prefix partition's two broadcast copies, in its own runs.", ""]

    prefix_rows = []
    for revision in REVISIONS:
        run = runs[f"rau_prefix-{revision}"]
        prefix_rows.append((revision.upper(), f"{run.figure('die_width_um'):.3f} x {run.figure('die_height_um'):.3f}",
                            f"{utilization[f'rau_prefix-{revision}']:.1f}")
                           + tuple(f"{run.figure(f'clock_arrival_clk_func_{corner}_ns') * 1e3:.1f}"
                                   for corner in CORNER_NAMES))
    layout_lines = table(("rev.", "outline (um)", "utilization (%)", "insertion, slow", "typical", "fast"), prefix_rows)
    layout_lines += ["", "The prefix partition: utilization by the project's own measure (standard cells over the core "
                     "less the SRAMs), insertion as the mean clock arrival at its registers from its ``clk`` pin, "
                     "in ps.", ""]
    labels = sorted({label for label, _ in channels["rau-a"]} | {label for label, _ in channels["rau-b"]})
    widths = {name: dict(channels[name]) for name in ("rau-a", "rau-b")}
    channel_rows = []
    for label in labels:
        a = widths["rau-a"].get(label)
        b = widths["rau-b"].get(label)
        channel_rows.append((label, "none" if a is None else f"{a:.3f}", "none" if b is None else f"{b:.3f}"))
    channel_rows.append(("widest", f"{max(widths['rau-a'].values()):.3f}", f"{max(widths['rau-b'].values()):.3f}"))
    layout_lines += table(("channel", "A (um)", "B (um)"), channel_rows)
    layout_lines += ["", "Channels of the top between the partitions (``|`` side by side, ``/`` one above the "
                     "other) and between the lanes and the south edge.", ""]
    drop_rows = []
    for revision in REVISIONS:
        run = runs[f"rau-{revision}"]
        worst = {net: max(drops[revision]["levels"][(net, level)][0] for level in ("top", "u_prefix") + LANES)
                 for net in ("VDD", "VSS")}
        drop_rows.append((revision.upper(), f"{run.drop('VDD')[0]:.2f}", f"{run.drop('VSS')[0]:.2f}",
                          f"{worst['VDD']:.2f}", f"{worst['VSS']:.2f}"))
    layout_lines += table(("rev.", "top, VDD (%)", "top, VSS (%)", "flat, VDD (%)", "flat, VSS (%)"), drop_rows)
    layout_lines += ["", "Static drop in % of 0.7 V: the top's own run, with the partitions as whole blocks, and the "
                     "worst of the flat analysis (estimates)."]

    summary = []
    for verdict, opening in (("beyond", "Beyond the spread of their mirrored copies"),
                             ("within", "Within the spread of their mirrored copies"),
                             ("unseparated", "With no mirrored copy to measure a spread against")):
        if verdicts[verdict]:
            summary.append(f"{opening}: " + "; ".join(verdicts[verdict]) + ".")
        summary.append("")
    return (("strip-interfaces", interface_lines), ("strip-levels", level_lines), ("strip-spread", spread_lines),
            ("strip-layout", layout_lines), ("strip-summary", summary))


if __name__ == "__main__":
    sys.exit(main())
