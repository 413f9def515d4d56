#!/usr/bin/env python3
"""Registers that one reset clears asynchronously and that feed registers of the same clock which it does not clear."""

import argparse
import collections
import itertools
import json
import pathlib
import re
import shutil
import subprocess
import sys

SECONDS = 1800
sys.setrecursionlimit(20000)


def stop(words):
    print(f"reset_domains: FAIL {words}")
    sys.exit(1)


# Liberty

LIBERTY_STATEMENT = re.compile(r'''
    \s*(?:
      (?P<close>\})\s*;?
    | (?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;
    | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*)[ \t]*;?
    )''', re.VERBOSE)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.children = []

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


def read_liberty(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\r?\n", " ", text)
    root = Group("root", "")
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_STATEMENT.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            stop(f"unparsed Liberty in {path} near line {line}: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                stop(f"unbalanced braces in {path}")
            stack.pop()
        elif match["group"]:
            group = Group(match["group"], match["group_args"])
            stack[-1].children.append(group)
            stack.append(group)
        elif match["simple"]:
            stack[-1].attributes[match["simple"]] = match["value"].strip().strip('"').strip()
    if len(stack) != 1:
        stop(f"unbalanced braces in {path}")
    return root


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    """A Liberty function as (Python source over v['PIN'], set of pins)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise ValueError(text)
        tokens.append(match[1])
        position = match.end()
    pins = set()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"(1^{operand()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            value = token
        elif re.match(r"[A-Za-z_]", token):
            pins.add(token)
            value = f"v[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = f"(1^{value})"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value}^{operand()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    source = disjunction()
    if index != len(tokens):
        raise ValueError(text)
    return source, pins


class Function:
    def __init__(self, text):
        source, self.pins = parse_expression(text)
        self.text = text
        self.evaluate = eval(f"lambda v: {source}")
        self.cache = {}

    def under(self, constants):
        """(constant value or None, pins the output depends on) with some pins held constant."""
        key = tuple(sorted((pin, value) for pin, value in constants.items() if pin in self.pins))
        if key not in self.cache:
            free = sorted(self.pins - set(constants))
            values = dict(key)
            table = {}
            for bits in itertools.product((0, 1), repeat=len(free)):
                values.update(zip(free, bits))
                table[bits] = self.evaluate(values)
            outputs = set(table.values())
            sensitive = set()
            for position, pin in enumerate(free):
                for bits, output in table.items():
                    if bits[position] == 0 and table[bits[:position] + (1,) + bits[position + 1:]] != output:
                        sensitive.add(pin)
                        break
            self.cache[key] = (outputs.pop() if len(outputs) == 1 else None, sensitive)
        return self.cache[key]


class Cell:
    """What the check needs of a library cell."""

    def __init__(self, group, path):
        self.name = group.args[0]
        self.inputs = set()
        self.outputs = {}
        self.kind = "comb"
        self.clock_pins = set()
        self.related_clock = {}
        for pin in group.all("pin") + group.all("bus"):
            name = re.sub(r"\[.*", "", pin.args[0])
            direction = pin.attributes.get("direction")
            if direction is None:
                inner = [child.attributes.get("direction") for child in pin.all("pin")]
                direction = next((value for value in inner if value), None)
            if direction == "input":
                self.inputs.add(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function") or pin.attributes.get("state_function")
            elif direction == "inout":
                self.kind = "bidirectional"
            elif direction != "internal":
                stop(f"{path}: pin {self.name}/{name} has direction {direction}")
            if any(node.attributes.get("clock") in ("true", "True") for node in pin.walk()):
                self.clock_pins.add(name)
            for timing in (node for node in pin.walk() if node.kind == "timing"):
                if re.match(r"(setup|hold)_", timing.attributes.get("timing_type", "")):
                    self.related_clock.setdefault(name, set()).add(timing.attributes.get("related_pin"))
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock = name
            if pin.attributes.get("clock_gate_enable_pin") == "true":
                self.gate_enable = name
            if pin.attributes.get("clock_gate_test_pin") == "true":
                self.gate_test = name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                self.gate_output = name

        try:
            flops = group.all("ff")
            if self.kind == "bidirectional":
                pass
            elif "clock_gating_integrated_cell" in group.attributes:
                self.kind = "gate"
            elif flops:
                self.kind = "flop"
                ff = flops[0]
                self.clock = Function(ff.attributes["clocked_on"])
                self.next_state = Function(ff.attributes["next_state"])
                self.asynchronous = set()
                for attribute in ("clear", "preset"):
                    if attribute in ff.attributes:
                        self.asynchronous |= Function(ff.attributes[attribute]).pins
            elif group.all("latch") or group.all("statetable"):
                self.kind = "latch"
            elif group.all("memory") or (self.clock_pins and not any(self.outputs.values())):
                self.kind = "macro"
            elif not self.outputs:
                self.kind = "passive"
            else:
                self.functions = {pin: Function(text) for pin, text in self.outputs.items() if text}
                if set(self.functions) != set(self.outputs):
                    self.kind = "unknown"
                elif all(not function.pins for function in self.functions.values()):
                    self.kind = "tie"
        except (KeyError, ValueError) as error:
            stop(f"{path}: cell {self.name} has a function the check cannot read ({error})")


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).all("library"):
            for group in library.all("cell"):
                cell = Cell(group, path)
                cells.setdefault(cell.name, cell)
    return cells


# Netlist

def flatten(level, netlists, liberty, work):
    if shutil.which("yosys") is None:
        stop("yosys is not on the path")
    work.mkdir(parents=True, exist_ok=True)
    flat = work / f"{level}_flat.json"
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [f"read_verilog {path}" for path in netlists]
    commands += [f"hierarchy -check -top {level}", "setattr -mod -unset keep_hierarchy *", "flatten -noscopeinfo",
                 f"write_json {flat}"]
    script = work / f"{level}_flat.ys"
    script.write_text("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / f"{level}_flat.log"), "-s", str(script)],
                                capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"yosys ran past {SECONDS} s")
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        stop(f"yosys could not link {level}, see {work / (level + '_flat.log')}")
    design = json.loads(flat.read_text())
    if level not in design["modules"]:
        stop(f"the linked netlist has no module {level}")
    return design["modules"][level]


class Design:
    def __init__(self, module, cells, constants):
        self.instances = module["cells"]
        self.models = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_of = {}
        self.net_names = {}

        problems = collections.Counter()
        examples = {}
        for name, instance in self.instances.items():
            model = cells.get(instance["type"])
            if model is None or model.kind in ("unknown", "latch", "bidirectional"):
                kind = "not in the Liberty" if model is None else f"a {model.kind} cell"
                problems[kind] += 1
                examples.setdefault(kind, f"{name} ({instance['type']})")
                continue
            self.models[name] = model
            for pin, bits in instance["connections"].items():
                for bit in bits:
                    if pin in model.outputs:
                        if isinstance(bit, int):
                            if bit in self.drivers:
                                stop(f"net bit {bit} has two drivers, {name}/{pin} and {self.drivers[bit]}")
                            self.drivers[bit] = (name, pin)
                    elif pin in model.inputs:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin))
                    else:
                        stop(f"{name} ({instance['type']}) connects pin {pin}, which its Liberty cell lacks")
        for kind, count in problems.items():
            print(f"reset_domains: FAIL {count} cells {kind}, such as {examples[kind]}")
        if problems:
            stop("cells the check cannot classify")

        for port, entry in module["ports"].items():
            for index, bit in enumerate(entry["bits"]):
                label = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
                if entry["direction"] == "input" and isinstance(bit, int):
                    self.port_of[bit] = port
                    self.drivers[bit] = ("port", label)
        for net, entry in module["netnames"].items():
            if not entry.get("hide_name"):
                for bit in entry["bits"]:
                    if isinstance(bit, int):
                        self.net_names.setdefault(bit, net)

        undriven = [bit for bit in self.loads if bit not in self.drivers]
        if undriven:
            stop(f"{len(undriven)} loaded net bits have no driver, such as {self.net_names.get(undriven[0], undriven[0])}")

        self.constant = {}
        self.propagate(constants, module["ports"])

    def pin_bits(self, name, pin):
        return self.instances[name]["connections"].get(pin, [])

    def bit_value(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        return self.constant.get(bit)

    def pin_constants(self, name):
        values = {}
        for pin, bits in self.instances[name]["connections"].items():
            if len(bits) == 1 and pin in self.models[name].inputs:
                value = self.bit_value(bits[0])
                if value is not None:
                    values[pin] = value
        return values

    def propagate(self, constants, ports):
        for port, value in constants.items():
            if port not in ports or ports[port]["direction"] != "input":
                stop(f"no input port {port} to hold at {value}")
            for bit in ports[port]["bits"]:
                self.constant[bit] = value
        pending = collections.deque(name for name, model in self.models.items() if model.kind in ("comb", "tie"))
        while pending:
            name = pending.popleft()
            model = self.models[name]
            known = self.pin_constants(name)
            for pin, function in model.functions.items():
                value, _ = function.under(known)
                bit = self.pin_bits(name, pin)[0] if self.pin_bits(name, pin) else None
                if value is None or not isinstance(bit, int) or bit in self.constant:
                    continue
                self.constant[bit] = value
                pending.extend(load for load, _ in self.loads[bit] if self.models[load].kind == "comb")

    def sensitive_inputs(self, name, output):
        """Input pins of a combinational cell that its output follows, with the constants in place."""
        _, pins = self.models[name].functions[output].under(self.pin_constants(name))
        return pins

    def flop_data_pins(self, name):
        _, pins = self.models[name].next_state.under(self.pin_constants(name))
        return pins


def register_group(design, name):
    """A register's name without its bit, and with [*] for the generate loops around it."""
    label = re.sub(r"\$_.*$", "", name)
    if re.search(r"(^|\.)_\d+_$", label) or label.startswith("$"):
        model = design.models[name]
        for pin in model.outputs:
            for bit in design.pin_bits(name, pin):
                if bit in design.net_names:
                    label = design.net_names[bit]
                    break
    label = re.sub(r"\[\d+\]$", "", label)
    return re.sub(r"\[\d+\]", "[*]", label)


# Clocks, resets and reach

class Domains:
    def __init__(self, design):
        self.design = design
        self.clock_memo = {}
        self.reset_memo = {}
        self.flop_reset_memo = {}
        self.unclassified = []

    def clock_of_bit(self, bit, trail=()):
        """Input ports that a clock net traces back to, through buffers, inverters, muxes and clock gates."""
        design = self.design
        if design.bit_value(bit) is not None:
            return frozenset({"constant"})
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        self.clock_memo[bit] = frozenset()
        name, pin = design.drivers[bit]
        if name == "port":
            clocks = frozenset({design.port_of[bit]})
        else:
            model = design.models[name]
            if model.kind == "comb":
                clocks = frozenset().union(*(self.clock_of_bit(design.pin_bits(name, source)[0])
                                            for source in design.sensitive_inputs(name, pin)))
            elif model.kind == "gate":
                clocks = self.clock_of_bit(design.pin_bits(name, model.gate_clock)[0])
            else:
                clocks = frozenset({f"register output {name}/{pin}"})
        self.clock_memo[bit] = clocks
        return clocks

    def clock_of_pin(self, name, pin):
        bits = self.design.pin_bits(name, pin)
        return self.clock_of_bit(bits[0]) if bits else frozenset({"constant"})

    def resets_of_bit(self, bit):
        """Ports that drive a net asynchronously, through logic and through the outputs of flops they clear."""
        design = self.design
        if design.bit_value(bit) is not None:
            return frozenset()
        if bit in self.reset_memo:
            return self.reset_memo[bit]
        self.reset_memo[bit] = frozenset()
        name, pin = design.drivers[bit]
        if name == "port":
            resets = frozenset({design.port_of[bit]})
        else:
            model = design.models[name]
            if model.kind == "comb":
                resets = frozenset().union(*(self.resets_of_bit(design.pin_bits(name, source)[0])
                                            for source in design.sensitive_inputs(name, pin)))
            elif model.kind == "flop":
                resets = self.resets_of_flop(name)
            else:
                resets = frozenset()
        self.reset_memo[bit] = resets
        return resets

    def resets_of_flop(self, name):
        if name not in self.flop_reset_memo:
            self.flop_reset_memo[name] = frozenset()
            pins = self.design.models[name].asynchronous
            self.flop_reset_memo[name] = frozenset().union(
                *(self.resets_of_bit(self.design.pin_bits(name, pin)[0]) for pin in pins if self.design.pin_bits(name, pin)))
        return self.flop_reset_memo[name]


class Sink:
    """A register, or a memory port, that captures on one clock pin."""

    def __init__(self, name, group, clock, resets, kind):
        self.name = name
        self.group = group
        self.clock = clock
        self.resets = resets
        self.kind = kind


def collect(design, domains):
    registers = {}
    memory_ports = {}
    gated = collections.defaultdict(list)
    findings = []

    for name, model in design.models.items():
        if model.kind == "flop":
            clock_pins = model.clock.pins
            clock = frozenset().union(*(domains.clock_of_pin(name, pin) for pin in clock_pins))
            registers[name] = Sink(name, register_group(design, name), clock, domains.resets_of_flop(name), "register")
        elif model.kind == "macro":
            for pin in model.clock_pins:
                clock = domains.clock_of_pin(name, pin)
                if clock != frozenset({"constant"}):
                    memory_ports[(name, pin)] = Sink(name, f"{name}/{pin[0]}", clock, frozenset(), "memory")

    for sink in list(registers.values()) + list(memory_ports.values()):
        if len(sink.clock) != 1 or next(iter(sink.clock)) == "constant" or next(iter(sink.clock)).startswith("register output"):
            findings.append(f"{sink.name} has no single clock port: {', '.join(sorted(sink.clock)) or 'none'}")

    # sinks behind each clock gate, through buffers, inverters and further gates
    def behind(bit, gate, seen):
        for name, pin in design.loads[bit]:
            model = design.models[name]
            if model.kind == "flop" and pin in model.clock.pins:
                gated[gate].append(registers[name])
            elif model.kind == "macro" and (name, pin) in memory_ports:
                gated[gate].append(memory_ports[(name, pin)])
            elif model.kind == "gate" and pin == model.gate_clock:
                for out in design.pin_bits(name, model.gate_output):
                    if out not in seen:
                        seen.add(out)
                        behind(out, gate, seen)
            elif model.kind == "comb":
                for output in model.functions:
                    if pin in design.sensitive_inputs(name, output):
                        for out in design.pin_bits(name, output):
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                behind(out, gate, seen)

    for name, model in design.models.items():
        if model.kind == "gate":
            for bit in design.pin_bits(name, model.gate_output):
                behind(bit, name, {bit})
    return registers, memory_ports, gated, findings


def reach(design, registers, memory_ports, gated, source):
    """Sinks that a register's output reaches through logic alone, each with how it is reached."""
    model = design.models[source]
    frontier = [bit for pin in model.outputs for bit in design.pin_bits(source, pin) if isinstance(bit, int)]
    seen = set(frontier)
    found = {}
    while frontier:
        bit = frontier.pop()
        for name, pin in design.loads[bit]:
            load = design.models[name]
            if load.kind == "comb":
                for output in load.functions:
                    if pin in design.sensitive_inputs(name, output):
                        for out in design.pin_bits(name, output):
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                frontier.append(out)
            elif load.kind == "flop":
                if pin in design.flop_data_pins(name):
                    found.setdefault(registers[name], "data")
            elif load.kind == "gate":
                if pin == load.gate_enable and design.pin_constants(name).get(load.gate_test) != 1:
                    for sink in gated[name]:
                        found.setdefault(sink, "clock gate")
            elif load.kind == "macro":
                if pin in load.clock_pins:
                    continue
                clocks = load.related_clock.get(pin)
                if not clocks:
                    raise LookupError(f"{name}/{pin} has no clock in its Liberty")
                for clock in clocks:
                    if (name, clock) in memory_ports:
                        found.setdefault(memory_ports[(name, clock)], "memory input")
    return found


# Reasons

def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def read_reasons(path):
    if not path.is_file():
        stop(f"no reasons file {path}")
    reasons = []
    bad = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 3)
        if len(fields) < 4 or not fields[3].endswith(".") or len(fields[3].split()) < 4:
            bad.append((number, text))
            continue
        reasons.append({"line": number, "patterns": [glob(field) for field in fields[:3]],
                        "text": fields[3], "used": 0})
    for number, text in bad:
        print(f"reset_domains: FAIL unparsed line {path.name}:{number}: {text}")
    return reasons, bool(bad)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then any partition's")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    for path in map(pathlib.Path, args.netlist + args.liberty):
        if not path.is_file():
            stop(f"missing file {path}")
    constants = {}
    for entry in args.constant:
        match = re.fullmatch(r"(\w+)=([01])", entry)
        if match is None:
            stop(f"--constant {entry} is not PORT=0 or PORT=1")
        constants[match[1]] = int(match[2])
    reasons, reasons_broken = read_reasons(pathlib.Path(args.reasons))

    cells = read_cells(map(pathlib.Path, args.liberty))
    module = flatten(args.level, args.netlist, args.liberty, out)
    design = Design(module, cells, constants)
    domains = Domains(design)
    registers, memory_ports, gated, findings = collect(design, domains)
    for finding in findings[:20]:
        print(f"reset_domains: FAIL {finding}")
    if findings:
        stop(f"{len(findings)} sinks without a clock port")

    clocks = sorted({next(iter(sink.clock)) for sink in registers.values()})
    resets = sorted(set().union(*(sink.resets for sink in registers.values())))
    print(f"reset_domains: {args.level}, {len(registers)} registers, {len(memory_ports)} memory ports, "
          f"{len(gated)} clock gates; clocks {' '.join(clocks)}; resets {' '.join(resets)}; "
          f"held {' '.join(f'{port}={value}' for port, value in constants.items()) or 'nothing'}")

    # entries by reset, source group and destination group
    entries = collections.defaultdict(lambda: {"sources": set(), "destinations": set(), "pairs": 0, "how": set(), "list": []})
    for name, source in registers.items():
        if not source.resets:
            continue
        try:
            found = reach(design, registers, memory_ports, gated, name)
        except LookupError as error:
            stop(error)
        for sink, how in found.items():
            if sink.clock != source.clock:
                continue
            for reset in source.resets - sink.resets:
                entry = entries[(reset, source.group, sink.group)]
                entry["sources"].add(name)
                entry["destinations"].add(sink.name)
                entry["pairs"] += 1
                entry["list"].append((name, sink.name if sink.kind == "register" else sink.group))
                entry["how"].add(how)

    failed = 0
    rows = []
    for (reset, source, destination), entry in sorted(entries.items()):
        reason = next((reason for reason in reasons if reason["patterns"][0].fullmatch(reset) and
                       reason["patterns"][1].fullmatch(source) and reason["patterns"][2].fullmatch(destination)), None)
        if reason:
            reason["used"] += 1
        else:
            failed += 1
        clock = next(iter(registers[next(iter(entry["sources"]))].clock))
        rows.append((reset, clock, source, destination, entry, reason))

    # by reset and clock, then source and destination group
    lines = []
    with open(out / f"{args.level}_entries.csv", "w") as table:
        table.write("reset,clock,source,destination,reason_line\n")
        for reset, clock in sorted({row[:2] for row in rows}):
            own = [row for row in rows if row[:2] == (reset, clock)]
            lines.append(f"{reset} in {clock}: {len(own)} groups, {sum(row[4]['pairs'] for row in own)} entries, "
                         f"{sum(1 for row in own if row[5] is None)} groups without a reason")
            for _, _, source, destination, entry, reason in own:
                status = f"reason line {reason['line']}" if reason else "NO REASON"
                lines.append(f"  {source} ({len(entry['sources'])}) -> {destination} ({len(entry['destinations'])}), "
                             f"{entry['pairs']} entries by {'/'.join(sorted(entry['how']))}: {status}")
                for pair in sorted(entry["list"]):
                    table.write(f"{reset},{clock},{pair[0]},{pair[1]},{reason['line'] if reason else ''}\n")
    report = out / f"{args.level}.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    unused = [reason for reason in reasons if not reason["used"]]
    for reason in unused:
        print(f"reset_domains: FAIL reason line {reason['line']} matches nothing: {reason['text']}")
    total = sum(row[4]["pairs"] for row in rows)
    print(f"reset_domains: {args.level} {len(rows)} groups, {total} entries, {failed} groups without a reason, report {report}")
    if failed or unused or reasons_broken:
        stop(f"{failed} groups without a reason, {len(unused)} reasons that match nothing"
             + (", unparsed reason lines" if reasons_broken else ""))
    print(f"reset_domains: PASS {args.level}")


if __name__ == "__main__":
    main()
