"""Changed logic between the base netlist and the netlist of the changed RTL.

Both synthesized netlists are cut at every register, clock gate and
partition, so that each side becomes one combinational module whose inputs
are the ports and the cut outputs and whose outputs are the ports and the cut
inputs, named alike on both sides. An equivalence proof of each output pair
gives the points whose logic changed; points that only the new netlist has
are new. The fan-in cones of these points in the new netlist, back to the
cuts, are what the layout takes in.
"""

import argparse
import fnmatch
import hashlib
import random
import gzip
import json
import pathlib
import re
import subprocess
import sys


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Pin directions, bus pins and the sequential flag of each cell."""
    text = read_text(path)
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        functions = {}
        headers = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
        for number, match in enumerate(headers):
            stop = headers[number + 1].start() if number + 1 < len(headers) else len(body)
            tail = body[match.end():min(stop, match.end() + 4000)]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', tail)
            if direction is None:
                raise SystemExit(f"{path}: no direction for {name}/{match.group(2)}")
            pins.setdefault(match.group(2), direction.group(1))
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', tail)
            if function and direction.group(1) == "output":
                functions[match.group(2)] = function.group(1)
        sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body)) or \
            "clock_gating_integrated_cell" in body
        cells[name] = {"pins": pins, "sequential": sequential, "functions": functions}
    return cells


OUTPUT_INVERTER = "INVx1_ASAP7_75t_R"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\(|\)|\.|;|=")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module as synthesis writes it: ports, wires and cells."""

    def __init__(self, path, top, text=None):
        self.path = path
        self.widths = {}
        self.directions = {}
        self.ports = []
        self.instances = []
        words = tokens(read_text(path) if text is None else text)
        position = 0
        while position < len(words) and not (words[position] == "module" and words[position + 1] == top):
            position += 1
        if position == len(words):
            raise SystemExit(f"{path}: no module {top}")
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "wire", "inout"):
                position += 1
                low, high = 0, 0
                if words[position] == "[":
                    high, low = int(words[position + 1]), int(words[position + 3])
                    position += 5
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(plain(words[position]))
                    position += 1
                for name in names:
                    self.widths[name] = (high, low)
                    if word != "wire":
                        self.directions[name] = word
                        self.ports.append(name)
                position += 1
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
            else:
                cell = word
                name = plain(words[position + 1])
                position += 2
                if words[position] != "(":
                    raise SystemExit(f"{path}: unexpected '{words[position]}' after {cell} {name}")
                position += 1
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise SystemExit(f"{path}: unexpected '{words[position]}' in {name}")
                    pin = words[position + 1]
                    position += 3
                    depth = 0
                    expression = []
                    while depth > 0 or words[position] != ")":
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                        expression.append(words[position])
                        position += 1
                    position += 1
                    pins[pin] = self.bits(expression, name)
                if words[position + 1] != ";":
                    raise SystemExit(f"{path}: no ';' after {name}")
                position += 2
                self.instances.append((cell, name, pins))

    def expand(self, name):
        high, low = self.widths.get(name, (0, 0))
        if name in self.widths and (high, low) != (0, 0) or (name in self.widths and self.is_vector(name)):
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def is_vector(self, name):
        return self.widths.get(name) not in (None, (0, 0)) or False

    def bits(self, expression, where):
        """Bits of a connection, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            inner = expression[1:-1]
            part = []
            for word in inner + [","]:
                if word == ",":
                    result += self.bits(part, where)
                    part = []
                else:
                    part.append(word)
            return result
        if re.fullmatch(r"\d+'[bhdBHD][0-9a-fA-F_]+", expression[0]):
            size, value = expression[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = plain(expression[0])
        if len(expression) == 1:
            if self.widths.get(name, (0, 0)) != (0, 0):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if expression[1] == "[" and len(expression) == 4:
            return [f"{name}[{expression[2]}]"]
        raise SystemExit(f"{self.path}: connection {' '.join(expression)} of {where} not understood")


def evaluate(function, scope, mask):
    """A Liberty function over bit-parallel values."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"scope['{match.group(1)}']", text)
    return eval(text, {"__builtins__": {}}, {"scope": scope}) & mask


def cut_name(kind, instance, pin):
    """A name shared by both sides for one pin of a cut instance."""
    base = instance.split("$")[0]
    text = f"{kind}__{base}__{pin}"
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def port_bits(netlist):
    bits = []
    for port in netlist.ports:
        high, low = netlist.widths[port]
        if (high, low) == (0, 0) and not any(f"{port}[0]" == bit for bit in []):
            bits.append((port, netlist.directions[port]))
        else:
            step = -1 if high >= low else 1
            bits += [(f"{port}[{index}]", netlist.directions[port]) for index in range(high, low + step, step)]
    return bits


class Cut:
    """The combinational view of one netlist."""

    def __init__(self, netlist, cells, side):
        self.netlist = netlist
        self.side = side
        self.inputs = {}     # cut input name -> net
        self.outputs = {}    # cut output name -> net
        self.gates = []      # (cell, name, {pin: net})
        self.pending = {}
        self.driver = {}     # net -> (instance, pin)
        self.cut_instances = {}
        self.owner = {}      # cut output name -> (instance, pin) or ("", port)
        self.unknown = set()
        for name, direction in port_bits(netlist):
            key = re.sub(r"[^A-Za-z0-9_]", "_", f"port__{name}")
            if direction == "input":
                self.inputs[key] = name
            else:
                self.outputs[key] = name
                self.owner[key] = ("", name)
        for cell, name, pins in netlist.instances:
            if cell not in cells:
                self.unknown.add(cell)
                continue
            info = cells[cell]
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat[pin] = nets[0]
                else:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        flat[f"{pin}[{width - 1 - offset}]"] = net
            if info["sequential"] or info.get("box"):
                self.cut_instances[name] = cell
                for pin, net in flat.items():
                    bus = pin.split("[")[0]
                    direction = info["pins"].get(pin, info["pins"].get(bus))
                    if direction is None:
                        raise SystemExit(f"no direction for {cell}/{pin}")
                    if direction == "output":
                        self.inputs[cut_name("cut", name, pin)] = net
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.outputs[cut_name("cut", name, pin)] = net
                        self.owner[cut_name("cut", name, pin)] = (name, pin)
            else:
                for pin, net in flat.items():
                    if info["pins"].get(pin) == "output":
                        self.driver[net] = (name, pin)
                self.gates.append((cell, name, flat))
        if self.unknown:
            raise SystemExit(f"{netlist.path}: cells without a library: {sorted(self.unknown)}")

    def verilog(self, module, cells, inputs, outputs, nets=None):
        """The module with the given inputs (unread ones too) and outputs.

        Each output leaves through two inverters of its own. An output that
        were only another name of an inner net would be matched as that net,
        and the proof would then take the gold value for it wherever the
        gate's logic reads it, so that a changed point could make the points
        behind it read as equal."""
        nets = nets or self.outputs
        wires = {}

        def wire(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net not in wires:
                wires[net] = f"{self.side}_{len(wires)}"
            return wires[net]

        lines = []
        body = []
        for key, net in self.inputs.items():
            body.append(f"  assign {wire(net)} = {key};")
        for number, key in enumerate(outputs):
            body.append(f"  {OUTPUT_INVERTER} {self.side}_o{number}a (.A({wire(nets[key])}), .Y({self.side}_t{number}));")
            body.append(f"  {OUTPUT_INVERTER} {self.side}_o{number}b (.A({self.side}_t{number}), .Y({key}));")
        for number, (cell, name, pins) in enumerate(self.gates):
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in pins.items()
                                    if cells[cell]["pins"].get(pin) in ("input", "output"))
            body.append(f"  {cell} {self.side}_g{number} ({connections});")
        lines.append(f"module {module} ({', '.join(inputs + outputs)});")
        lines += [f"  input {key};" for key in inputs]
        lines += [f"  output {key};" for key in outputs]
        lines += [f"  wire {name};" for name in wires.values() if not name.startswith("1'b")]
        lines += [f"  wire {self.side}_t{number};" for number in range(len(outputs))]
        lines += body
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def simulate(self, cells, patterns, width):
        """Values of every net under the same random patterns on each cut input."""
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for key, net in self.inputs.items():
            values[net] = patterns(key)
        waiting = {}
        ready = []
        for gate in self.gates:
            cell, name, pins = gate
            inputs = [net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "input"]
            missing = [net for net in inputs if net not in values and net in self.driver]
            if missing:
                for net in missing:
                    waiting.setdefault(net, []).append(gate)
                gate_count = len(missing)
                self.pending[name] = gate_count
            else:
                ready.append(gate)
        while ready:
            cell, name, pins = ready.pop()
            scope = {pin: values.get(net, 0) for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "input"}
            for pin, function in cells[cell]["functions"].items():
                if pin not in pins:
                    continue
                value = evaluate(function, scope, mask)
                net = pins[pin]
                values[net] = value
                for gate in waiting.pop(net, []):
                    self.pending[gate[1]] -= 1
                    if self.pending[gate[1]] == 0:
                        ready.append(gate)
        return values

    def cone(self, net, cells, reuse=None):
        """Gates in the fan-in of a net, back to the cuts or to nets of the
        base that carry the same function."""
        reuse = reuse or {}
        found = []
        seen = set()
        stack = [net]
        gate_by_name = {name: (cell, pins) for cell, name, pins in self.gates}
        while stack:
            current = stack.pop()
            if current in ("1'b0", "1'b1") or current in seen:
                continue
            seen.add(current)
            if current in reuse:
                continue
            source = self.driver.get(current)
            if source is None:
                continue
            instance, _ = source
            if instance not in gate_by_name:
                continue
            if instance in found:
                continue
            found.append(instance)
            cell, pins = gate_by_name[instance]
            for pin, other in pins.items():
                if cells[cell]["pins"].get(pin) == "input":
                    stack.append(other)
        return found


def prove(work, functional, gold, gate, name, yosys):
    """Each output pair of two cut modules proved alone; the model of a cell
    comes from its library."""
    script = [f"read_liberty -ignore_miss_func {path.name}" for path in functional]
    script += [
        f"read_verilog {gold} {gate}",
        "hierarchy -check",
        "flatten",
        "opt_clean",
        f"equiv_make side_base side_new {name}",
        f"hierarchy -top {name}",
        "equiv_simple",
        "equiv_status",
    ]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run([yosys, "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"the proof {name} did not run")
    log = (work / f"{name}.log").read_text()
    summary = re.search(rf"Found (\d+) \$equiv cells in {name}:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                        log)
    if summary is None:
        raise SystemExit(f"no summary line in {name}.log")
    total, proven, unproven = (int(value) for value in summary.groups())
    failed = sorted(set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold \\\1_gate", log)))
    if len(failed) != unproven or proven + unproven != total:
        raise SystemExit(f"{name}.log: {unproven} unproven points, {len(failed)} read")
    declared = set(re.findall(r"^  output (\S+);", (work / gold).read_text(), re.M))
    if len(declared) != total:
        raise SystemExit(f"{name}: {total} points proved of {len(declared)} outputs")
    return {"total": total, "unproven": failed, "proven": declared - set(failed)}


def brace(text):
    return "{" + text + "}"


def layout_text(path):
    """A layout's netlist without fill and taps, which have no pins."""
    pinless = re.compile(r"^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;\s*$")
    with open(path) as handle:
        return "".join(line for line in handle if not pinless.match(line))


def layout_nets(path):
    """(instance, pin) -> net of a layout's netlist, fill and taps left out."""
    text = layout_text(path)
    top = re.search(r"\bmodule\s+(\w+)", text).group(1)
    netlist = Netlist(path, top, text)
    found = {}
    for cell, name, pins in netlist.instances:
        for pin, nets in pins.items():
            if len(nets) == 1:
                found[(name, pin)] = nets[0]
    return found


def patch_tcl(new, gates, points, instances, reuse=None):
    """The patch as data for the layout: cells, their nets and the endpoints.

    A net is named by what drives it: a new cell's pin (new), a kept cell's
    pin (kept), an input port (port) or a constant (tie)."""
    gate_names = set(gates)
    new_instances = set(instances)
    input_ports = {net for key, net in new.inputs.items() if key.startswith("port__")}

    reuse = reuse or {}

    def source(net):
        if net in ("1'b0", "1'b1"):
            return ["tie", net[-1]]
        if net in reuse:
            base_net, instance, pin = reuse[net]
            return ["kept", instance, pin]
        if net in input_ports:
            return ["port", net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance in gate_names or instance in new_instances:
            return ["new", instance, pin]
        if instance in new.cut_instances:
            return ["kept", instance, pin]
        raise SystemExit(f"net {net} is driven by {instance}, which the patch does not take")

    lines = []
    by_name = {name: (cell, pins) for cell, name, pins in new.gates}
    cut_pins = {name: (cell, pins) for cell, name, pins in new.netlist.instances if name in new_instances}
    for name in gates + sorted(new_instances):
        cell, pins = by_name[name] if name in by_name else cut_pins[name]
        flat = {}
        for pin, nets in pins.items():
            nets = nets if isinstance(nets, list) else [nets]
            if len(nets) != 1:
                raise SystemExit(f"bus pin {pin} on new instance {name}")
            flat[pin] = nets[0]
        connections = []
        for pin, net in sorted(flat.items()):
            driver = new.driver.get(net)
            if driver == (name, pin):
                continue
            connections.append(f"{pin} {brace(' '.join(source(net)))}")
        kind = "register" if name in new_instances else "gate"
        lines.append(f"eco_cell {kind} {brace(name)} {cell} {brace(' '.join(connections))}")
    for key in points:
        instance, pin = new.owner[key]
        target = f"port {brace(pin)}" if instance == "" else f"pin {brace(instance)} {pin}"
        lines.append(f"eco_endpoint {target} {brace(' '.join(source(new.outputs[key])))}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell library")
    parser.add_argument("--box", action="append", default=[], help="timing view of a partition")
    parser.add_argument("--added", action="append", default=[],
                        help="name pattern of a register or clock gate that the change adds")
    parser.add_argument("--layout", action="append", default=[],
                        help="netlist of a routed base layout; a net of the base is reused only if each holds it")
    parser.add_argument("--patterns", type=int, default=2048, help="random patterns that match nets for reuse")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    cells = {}
    functional = []
    for path in args.lib:
        found = liberty_cells(path)
        cells.update(found)
        if not any(info["sequential"] for info in found.values()):
            copy = work / pathlib.Path(path).name.replace(".gz", "")
            copy.write_text(read_text(path))
            functional.append(copy)
    for path in args.box:
        for name, info in liberty_cells(path).items():
            info["box"] = True
            cells[name] = info

    base = Cut(Netlist(args.base, args.top), cells, "b")
    new = Cut(Netlist(args.new, args.top), cells, "n")
    inputs = sorted(set(base.inputs) | set(new.inputs))
    outputs = sorted(set(base.outputs) & set(new.outputs))
    (work / "base_cut.v").write_text(base.verilog("side_base", cells, inputs, outputs))
    (work / "new_cut.v").write_text(new.verilog("side_new", cells, inputs, outputs))

    proof = prove(work, functional, "base_cut.v", "new_cut.v", "compare", args.yosys)
    total, proven = proof["total"], len(proof["proven"])
    changed = proof["unproven"]
    unproven = len(changed)

    # random patterns on the same cuts must find no difference at a point
    # that the proof passed
    def pattern(key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(args.patterns)

    base_values = base.simulate(cells, pattern, args.patterns)
    new_values = new.simulate(cells, pattern, args.patterns)
    disagree = [key for key in outputs if key not in changed
                and base_values.get(base.outputs[key], 0) != new_values.get(new.outputs[key], 0)]
    if disagree:
        raise SystemExit(f"the proof passed {len(disagree)} points that random patterns find changed: {disagree[:5]}")

    common_outputs = set(base.outputs) & set(new.outputs)
    if total != len(common_outputs):
        raise SystemExit(f"{total} points compared, {len(common_outputs)} outputs on both sides")
    new_points = sorted(set(new.outputs) - set(base.outputs))
    gone_points = sorted(set(base.outputs) - set(new.outputs))
    new_instances = sorted(set(new.cut_instances) - set(base.cut_instances))
    gone_instances = sorted(set(base.cut_instances) - set(new.cut_instances))

    # every register or gate that only the new netlist has must be one that
    # the change adds; one that the base has under another name stops here
    unexpected = [name for name in new_instances
                  if not any(fnmatch.fnmatchcase(name.split("$")[0], pattern) for pattern in args.added)]
    if unexpected:
        raise SystemExit(f"changed register {unexpected[0]} of the new netlist has no counterpart in the base"
                         f" ({len(unexpected)} such)")

    # nets of the new cones that carry the function of a net of the base,
    # which every base layout still holds with its driver, are taken from
    # the layout instead of being built again; sign-off's equivalence check
    # of the final netlist proves what the random patterns matched
    reuse = {}
    if args.layout:
        layouts = [layout_nets(path) for path in args.layout]

        def pattern(key):
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
            return random.Random(seed).getrandbits(args.patterns)

        base_values = base.simulate(cells, pattern, args.patterns)
        new_values = new.simulate(cells, pattern, args.patterns)
        gate_names = {name for cell, name, pins in base.gates}
        full = (1 << args.patterns) - 1
        known = {}
        for net, value in base_values.items():
            driver = base.driver.get(net)
            if driver is None or driver[0] not in gate_names or value in (0, full):
                continue
            if all(layout.get((driver[0], driver[1])) == net for layout in layouts):
                known.setdefault(value, (net, driver[0], driver[1]))
        new_gates = {name for cell, name, pins in new.gates}
        candidates = {}
        for net, value in new_values.items():
            driver = new.driver.get(net)
            if driver is not None and driver[0] in new_gates and value in known:
                candidates[net] = known[value]

        # the patterns only propose; each pair is proved like the points
        keys = {f"reuse__{number}": net for number, net in enumerate(sorted(candidates))}
        base_nets = {key: candidates[net][0] for key, net in keys.items()}
        (work / "reuse_base.v").write_text(base.verilog("side_base", cells, inputs, sorted(keys), base_nets))
        (work / "reuse_new.v").write_text(new.verilog("side_new", cells, inputs, sorted(keys), keys))
        proof = prove(work, functional, "reuse_base.v", "reuse_new.v", "reuse", args.yosys)
        proved = {key for key in keys if key in proof["proven"]}

        # each layout must hold the same function under the same name: the
        # base flow's repairs rebuild logic and may keep a net's name and
        # driver while the net carries the complement (revision A's _04889_)
        for number, path in enumerate(args.layout):
            layout = Cut(Netlist(path, args.top, layout_text(path)), cells, "l")
            both = sorted(set(inputs) | set(layout.inputs))
            layout_nets_of = {key: candidates[keys[key]][0] for key in proved}
            (work / f"reuse_layout_{number}.v").write_text(
                layout.verilog("side_base", cells, both, sorted(proved), layout_nets_of))
            (work / f"reuse_new_{number}.v").write_text(
                new.verilog("side_new", cells, both, sorted(proved), {key: keys[key] for key in proved}))
            layout_proof = prove(work, functional, f"reuse_layout_{number}.v", f"reuse_new_{number}.v",
                                 f"reuse_layout_{number}", args.yosys)
            proved &= layout_proof["proven"]
        for key in proved:
            reuse[keys[key]] = candidates[keys[key]]
        print(f"nets of the base proposed for reuse {len(keys)}, proved {len(proof['proven'])}, "
              f"held by every layout {len(reuse)}")

    points = []
    gates = set()
    for key in changed + new_points:
        net = new.outputs[key]
        cone = new.cone(net, cells, reuse)
        gates.update(cone)
        points.append({"point": key, "net": net, "cone": len(cone), "new": key in new_points})

    gate_by_name = {name: (cell, pins) for cell, name, pins in new.gates}
    patch = {
        "changed_points": changed,
        "new_points": new_points,
        "gone_points": gone_points,
        "new_instances": {name: new.cut_instances[name] for name in new_instances},
        "gone_instances": gone_instances,
        "points": points,
        "gates": [{"name": name, "cell": gate_by_name[name][0], "pins": gate_by_name[name][1]}
                  for name in sorted(gates)],
        "new_cuts": {name: {"cell": new.cut_instances[name],
                            "pins": next(pins for cell, instance, pins in new.netlist.instances if instance == name)}
                     for name in new_instances},
        "drivers": {net: list(source) for net, source in new.driver.items()},
        "inputs": new.inputs,
        "outputs": new.outputs,
    }
    (work / "patch.json").write_text(json.dumps(patch, indent=1, sort_keys=True))
    (work / "patch.tcl").write_text(patch_tcl(new, sorted(gates), changed + new_points, new_instances, reuse))
    print(f"points compared {total}: {proven} equal, {unproven} changed; {len(new_points)} new, "
          f"{len(gone_points)} gone")
    used = {net for net in reuse if any(net in pins.values() for cell, name, pins in new.gates if name in gates)
            or net in [new.outputs[key] for key in changed + new_points]}
    print(f"new cut instances {len(new_instances)}, gone {len(gone_instances)}; cone gates {len(gates)}, "
          f"nets of the base reused {len(used)}")
    for key in changed:
        print(f"changed {key}")
    if gone_instances:
        raise SystemExit(f"instances of the base missing in the new netlist: {gone_instances[:5]}")


if __name__ == "__main__":
    main()
