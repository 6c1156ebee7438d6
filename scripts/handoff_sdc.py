"""Check the hand-off constraints: plain SDC commands, the budgets of the table, and the timer's figures."""

import argparse
import csv
import math
import re
import sys

# every command a hand-off constraints file may hold
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_drive", "set_input_transition",
    "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_max_time_borrow", "set_ideal_network",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
                   "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
UNITS = "set_units -time ps -capacitance fF"
TOLERANCE_PS = 0.1


# each command with its first line number, continuation lines joined
def commands(path):
    with open(path) as file:
        pending, start = "", 0
        for number, line in enumerate(file, 1):
            if not pending:
                start = number
            if line.rstrip("\n").endswith("\\"):
                pending += line.rstrip("\n")[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text and not text.startswith("#"):
                yield start, text
        if pending:
            yield start, pending.strip()


# Tcl substitutes nothing inside braces, where object names may hold a $
def unbraced(text):
    result, depth = [], 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            result.append(character)
    return "".join(result)


# a bracket or brace group stays one word
def words(text):
    found, current, depth = [], "", 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if current:
        found.append(current)
    return found


# the names inside [get_ports {a b}] or [get_pins {x}]
def names(word):
    return " ".join(re.findall(r"\{([^{}]*)\}", word)).split()


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def read_budgets(path, level, mode):
    rows = []
    with open(path) as file:
        for row in csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t"):
            if row["level"] == level and row["mode"] == mode:
                row["patterns"] = [pattern(port) for port in row["ports"].split()]
                row["matched"] = 0
                rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no budgets for {level} {mode}")
    return rows


def check_text(path, budgets):
    problems = []
    delays = {}
    references = {}
    first = None
    for number, text in commands(path):
        where = f"{path}:{number}"
        command = text.split()[0]
        if first is None:
            first = text
        if command not in SDC_COMMANDS:
            problems.append(f"{where}: {command} is no SDC command")
            continue
        plain = unbraced(text)
        if "$" in plain:
            problems.append(f"{where}: a variable")
        for called in re.findall(r"\[\s*(\S+)", plain):
            if called not in OBJECT_COMMANDS:
                problems.append(f"{where}: [{called} ...] is no object query")
        if re.search(r"(^|[\s\[{\"])(/|~)[\w.]", text) or re.search(r"[A-Za-z]:\\", text):
            problems.append(f"{where}: an absolute path")
        if command not in ("set_input_delay", "set_output_delay"):
            continue

        # value -clock [get_clocks {c}] -min|-max -add_delay -reference_pin [get_pins {p}] [get_ports {x}]
        parts = words(text)[1:]
        options, values, objects = {}, [], []
        index = 0
        while index < len(parts):
            part = parts[index]
            if part in ("-clock", "-reference_pin"):
                options[part] = names(parts[index + 1])
                index += 2
                continue
            if part.startswith("-"):
                options[part] = True
            elif part.startswith("["):
                objects += names(part)
            else:
                values.append(part)
            index += 1
        direction = "input" if command == "set_input_delay" else "output"
        sides = [side for side in ("-min", "-max") if side in options] or ["-min", "-max"]
        if len(values) != 1 or not re.fullmatch(r"-?\d+(\.\d+)?", values[0]):
            problems.append(f"{where}: no single delay value")
            continue
        clock = (options.get("-clock") or ["-"])[0]
        reference = options.get("-reference_pin")
        if not reference:
            problems.append(f"{where}: no reference register")
        else:
            references.setdefault(clock, set()).add(reference[0])
        for port in objects:
            for side in sides:
                delays.setdefault((direction, port), {})[side] = (clock, float(values[0]), where)

    if first != UNITS:
        problems.append(f"{path}: the first command is not '{UNITS}'")
    for clock, pins in sorted(references.items()):
        if len(pins) != 1:
            problems.append(f"{path}: {clock} counts from {len(pins)} reference registers: {sorted(pins)[:3]}")

    # each delay against the first budget row of its port
    for (direction, port), sides in sorted(delays.items()):
        row = next((row for row in budgets if row["direction"] == direction
                    and any(regex.match(port) for regex in row["patterns"])), None)
        if row is None:
            problems.append(f"{path}: {direction} {port} has a delay and no budget")
            continue
        row["matched"] += 1
        for side, column in (("-min", "min_ps"), ("-max", "max_ps")):
            if side not in sides:
                problems.append(f"{path}: {direction} {port} has no {side} delay")
                continue
            clock, delay, where = sides[side]
            if clock != row["clock"]:
                problems.append(f"{where}: {port} is timed on {clock}, not {row['clock']}")
            if abs(delay - float(row[column])) > TOLERANCE_PS:
                problems.append(f"{where}: {port} {side} {delay:g} ps, budget {float(row[column]):g} ps")
    for row in budgets:
        if not row["matched"]:
            problems.append(f"{path}: no port has the {row['direction']} budget of '{row['ports']}'")
    return problems, len(delays)


def read_figures(path):
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        if next(reader, None) != ["item", "side", "value_ps"]:
            raise SystemExit(f"{path}: not a table of timing figures")
        return {(row[0], row[1]): row[2] for row in reader if row}


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return number if math.isfinite(number) else None


def check_figures(reference_path, path):
    reference, found = read_figures(reference_path), read_figures(path)
    problems = []
    for key in sorted(reference.keys() - found.keys()):
        problems.append(f"{path}: {' '.join(key)} missing")
    for key in sorted(found.keys() - reference.keys()):
        problems.append(f"{path}: {' '.join(key)} not in {reference_path}")
    largest = 0.0
    for key in sorted(reference.keys() & found.keys()):
        expected, seen = value(reference[key]), value(found[key])
        if expected is None or seen is None:
            if reference[key] != found[key]:
                problems.append(f"{path}: {' '.join(key)} {found[key]}, against {reference[key]}")
            continue
        largest = max(largest, abs(seen - expected))
        if abs(seen - expected) > TOLERANCE_PS:
            problems.append(f"{path}: {' '.join(key)} {seen:.4f} ps, against {expected:.4f} ps")
    # a neighbour's timer reads the hand-off file as this one does
    for side in ("setup", "hold"):
        seen = value(found.get(("worst", side), ""))
        if seen is not None and seen < 0.0:
            problems.append(f"{path}: worst {side} slack {seen:.4f} ps is negative")
    return problems, len(reference), largest


parser = argparse.ArgumentParser()
commands_parser = parser.add_subparsers(dest="command", required=True)
text_parser = commands_parser.add_parser("text", help="plain commands and the budgets of the table")
text_parser.add_argument("--budgets", required=True)
text_parser.add_argument("--level", required=True)
text_parser.add_argument("--mode", required=True)
text_parser.add_argument("sdc", nargs="+")
figures_parser = commands_parser.add_parser("figures", help="the timer's figures against the project's constraints")
figures_parser.add_argument("--reference", required=True, help="figures with the project's constraints")
figures_parser.add_argument("figures", help="figures with the hand-off constraints in a fresh session")
arguments = parser.parse_args()

failed = False
if arguments.command == "text":
    for sdc in arguments.sdc:
        try:
            problems, ports = check_text(sdc, read_budgets(arguments.budgets, arguments.level, arguments.mode))
        except OSError as error:
            problems, ports = [f"{sdc}: {error.strerror}"], 0
        for problem in problems[:20]:
            print(f"handoff-sdc: {problem}", file=sys.stderr)
        if len(problems) > 20:
            print(f"handoff-sdc: {len(problems) - 20} more problems in {sdc}", file=sys.stderr)
        if problems:
            failed = True
        else:
            print(f"handoff-sdc: {sdc}: plain commands, {ports} port delays within the budgets")
else:
    try:
        problems, items, largest = check_figures(arguments.reference, arguments.figures)
    except OSError as error:
        problems, items, largest = [f"{error.filename}: {error.strerror}"], 0, 0.0
    for problem in problems[:20]:
        print(f"handoff-sdc: {problem}", file=sys.stderr)
    if len(problems) > 20:
        print(f"handoff-sdc: {len(problems) - 20} more differences in {arguments.figures}", file=sys.stderr)
    if problems:
        failed = True
    else:
        print(f"handoff-sdc: {arguments.figures}: {items} figures within {TOLERANCE_PS} ps of the project's "
              f"constraints (largest difference {largest:.4f} ps)")
sys.exit(1 if failed else 0)
