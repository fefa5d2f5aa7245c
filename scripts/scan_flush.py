#!/usr/bin/env python3
# Scan shift flush on final netlists

import argparse
import glob
import gzip
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "scripts", "scan", "flush_main.cpp")
MODEL_DIRS = [os.path.join(ROOT, "tb", "cells"), os.path.join(ROOT, "tb", "macros")]
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
SPARE_NAME = re.compile(r"^spare_\d+_")

# Exit codes: a chain missed, or the flush could not run
MISS = 1
CANNOT_RUN = 2


class FlushError(Exception):
    pass


def say(level, text):
    print(f"scan flush {level}: {text}", flush=True)


def display(name):
    return name[1:] if name.startswith("\\") else name


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise FlushError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise FlushError(f"unbalanced Liberty function '{text}'")
            node = inner
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise FlushError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    node = either()
    if peek() is not None:
        raise FlushError(f"cannot read Liberty function '{text}'")
    return node


def function_sv(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{function_sv(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_sv(term) for term in node[1]) + ")"


def function_value(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - function_value(node[1], values)
    results = [function_value(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def function_names(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return function_names(node[1])
    return set().union(*(function_names(term) for term in node[1]))


# Liberty cells

def group_end(text, open_brace):
    depth = 0
    for match in re.finditer(r"[{}]", text[open_brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return open_brace + match.start()
    raise FlushError("unbalanced Liberty group")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.gate = None
        self.latch = False
        self.kind = "logic"

    def classify(self):
        if self.gate:
            self.kind = "clock_gate"
        elif self.flop:
            self.kind = "scan_flop" if "SI" in self.inputs and "SE" in self.inputs else "flop"
        elif self.latch:
            self.kind = "latch"
        elif len(self.inputs) == 1 and len(self.outputs) == 1 and self.outputs[0] in self.functions:
            source = self.inputs[0]
            function = self.functions[self.outputs[0]]
            values = [function_value(function, {source: bit}) for bit in (0, 1)]
            if values == [0, 1]:
                self.kind = "buffer"
            elif values == [1, 0]:
                self.kind = "inverter"
        if self.kind == "scan_flop":
            self.scan_flop_setup()

    def scan_flop_setup(self):
        state, state_inverse, clocked_on, next_state = self.flop
        clock_names = function_names(clocked_on)
        if len(clock_names) != 1:
            raise FlushError(f"{self.name} is clocked on '{function_sv(clocked_on)}'")
        self.clock_pin = clock_names.pop()
        self.falling = clocked_on[0] == "not"

        # Find the output that follows SI in shift and whether it inverts
        self.scan_output = None
        for output in self.outputs:
            follows = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in self.inputs}
                    values.update({"SE": 1, "SI": scan_in, "D": data})
                    stored = function_value(next_state, values)
                    values.update({state: stored, state_inverse: 1 - stored})
                    follows.add(function_value(self.functions[output], values) ^ scan_in)
            if len(follows) == 1:
                self.scan_output = output
                self.scan_inverting = follows.pop()
                break
        if self.scan_output is None:
            raise FlushError(f"no output of {self.name} follows SI in shift")

    def model(self):
        ports = [f"  input  {pin}" for pin in self.inputs] + [f"  output {pin}" for pin in self.outputs]
        lines = [f"module {self.name} (", ",\n".join(ports), ");"]
        if self.kind in ("flop", "scan_flop"):
            state, state_inverse, clocked_on, next_state = self.flop
            if state in self.inputs + self.outputs or state_inverse in self.inputs + self.outputs:
                raise FlushError(f"state names of {self.name} clash with its pins")
            edge = "negedge" if clocked_on[0] == "not" else "posedge"
            clock = function_sv(clocked_on).lstrip("~")
            lines += [f"  reg {state};",
                      f"  wire {state_inverse} = ~{state};",
                      f"  always @({edge} {clock}) {state} <= {function_sv(next_state)};"]
        elif self.kind == "clock_gate":
            clock, enables, output, function, state = self.gate
            lines += [f"  reg {state};",
                      "  always_latch begin",
                      f"    if (!{clock}) {state} = {' | '.join(enables)};",
                      "  end",
                      f"  assign {output} = {function_sv(function)};"]
        elif self.kind == "latch":
            raise FlushError(f"no simulation model for the latch {self.name}")
        for output in self.outputs:
            if self.kind == "clock_gate" and output == self.gate[2]:
                continue
            if output not in self.functions:
                raise FlushError(f"no function for {self.name}.{output}")
            lines.append(f"  assign {output} = {function_sv(self.functions[output])};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def parse_cell(name, text):
    cell = Cell(name)
    gate_pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end() - 1)]
        pin = match.group(1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        direction = direction.group(1) if direction else ""
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", body)
        state_function = re.search(r"(?<![\w])state_function\s*:\s*\"([^\"]*)\"", body)
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            cell.outputs.append(pin)
            if function:
                cell.functions[pin] = parse_function(function.group(1))
            elif state_function:
                cell.functions[pin] = parse_function(state_function.group(1))
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"\bclock_gate_{role}_pin\s*:\s*true", body):
                gate_pins.append((role, pin))
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", text)
    if flop:
        body = text[flop.end():group_end(text, flop.end() - 1)]
        if re.search(r"\b(clear|preset)\s*:", body):
            raise FlushError(f"no simulation model for {name}, which has a clear or preset")
        clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
        next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
        if not clocked_on or not next_state:
            raise FlushError(f"flop of {name} lacks clocked_on or next_state")
        cell.flop = (flop.group(1), flop.group(2), parse_function(clocked_on.group(1)),
                     parse_function(next_state.group(1)))
    gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
    if gating:
        if gating.group(1) not in ("latch_posedge", "latch_posedge_precontrol"):
            raise FlushError(f"no simulation model for the clock gate {name} ({gating.group(1)})")
        roles = {}
        for role, pin in gate_pins:
            roles.setdefault(role, []).append(pin)
        if len(roles.get("clock", [])) != 1 or len(roles.get("out", [])) != 1:
            raise FlushError(f"clock gate {name} has no single clock and output pin")
        output = roles["out"][0]
        if output not in cell.functions:
            raise FlushError(f"no state function for {name}.{output}")
        state = re.search(r"\bstatetable\s*\(\s*\"[^\"]*\"\s*,\s*\"(\w+)\"", text)
        cell.gate = (roles["clock"][0], roles.get("enable", []) + roles.get("test", []), output,
                     cell.functions[output], state.group(1) if state else "IQ")
    elif re.search(r"\blatch\s*\(", text):
        cell.latch = True
    cell.classify()
    return cell


def read_liberty(names, level):
    cells = {}
    by_vt = {}
    for name in names:
        match = CELL_NAME.match(name)
        if match:
            by_vt.setdefault(VT_NAMES[match.group(1)], set()).add(name)
    for vt, wanted in sorted(by_vt.items()):
        files = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")))
        if not files:
            raise FlushError(f"no {vt} Liberty under {LIBERTY_DIR}")
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
            for number, (start, name) in enumerate(starts):
                if name in wanted and name not in cells:
                    end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                    cells[name] = parse_cell(name, text[start:end])
        say(level, f"read {vt} Liberty: {len(wanted & set(cells))} of {len(wanted)} cells")
    return cells


# Structural Verilog

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|"
                           r"\d+|\S", re.S)


class Instance:
    __slots__ = ("cell", "name", "raw", "connections", "pins")

    def __init__(self, cell, name, raw, connections):
        self.cell = cell
        self.name = name
        self.raw = raw
        self.connections = connections
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.span = (0, 0)
        self.graph = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expand(self, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "id":
            return self.bits(expression[1])
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "part":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if kind == "const":
            return [f"'{bit}" for bit in expression[1]]
        return [bit for item in expression[1] for bit in self.expand(item)]

    def port_bits(self, direction):
        return {bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)}


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    number = int(digits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), radix)
    width = int(size) if size else 32
    return [str((number >> i) & 1) for i in range(width - 1, -1, -1)]


def parse_netlist(path):
    try:
        return read_netlist(path)
    except IndexError:
        raise FlushError(f"{path} ends inside a module") from None
    except ValueError as error:
        raise FlushError(f"{path}: {error}") from None


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [(m.group(), m.start()) for m in NETLIST_TOKEN.finditer(text)
              if not m.group().startswith(("//", "/*"))]
    modules = {}
    cursor = 0

    def name_key(token):
        return token.rstrip() if token.startswith("\\") else token

    def expect(value):
        nonlocal cursor
        if tokens[cursor][0] != value:
            raise FlushError(f"{path}: expected '{value}' near '{tokens[cursor][0]}'")
        cursor += 1

    def number():
        nonlocal cursor
        value = int(tokens[cursor][0])
        cursor += 1
        return value

    def expression():
        nonlocal cursor
        token = tokens[cursor][0]
        if token == "{":
            cursor += 1
            items = []
            while tokens[cursor][0] != "}":
                items.append(expression())
                if tokens[cursor][0] == ",":
                    cursor += 1
            cursor += 1
            return ("concat", items)
        if "'" in token:
            cursor += 1
            return ("const", constant_bits(token))
        cursor += 1
        name = name_key(token)
        if tokens[cursor][0] == "[":
            cursor += 1
            high = number()
            if tokens[cursor][0] == ":":
                cursor += 1
                low = number()
                expect("]")
                return ("part", name, high, low)
            expect("]")
            return ("bit", name, high)
        return ("id", name)

    while cursor < len(tokens):
        token, start = tokens[cursor]
        if token != "module":
            raise FlushError(f"{path}: expected 'module' near '{token}'")
        cursor += 1
        module = Module(name_key(tokens[cursor][0]), path)
        cursor += 1
        if tokens[cursor][0] == "(":
            cursor += 1
            while tokens[cursor][0] != ")":
                if tokens[cursor][0] != ",":
                    module.ports.append(name_key(tokens[cursor][0]))
                cursor += 1
            cursor += 1
        expect(";")
        pending = []
        while tokens[cursor][0] != "endmodule":
            keyword = tokens[cursor][0]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                cursor += 1
                declared = None
                if tokens[cursor][0] == "[":
                    cursor += 1
                    high = number()
                    expect(":")
                    declared = (high, number())
                    expect("]")
                while True:
                    name = name_key(tokens[cursor][0])
                    cursor += 1
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if declared:
                        module.ranges[name] = declared
                    if tokens[cursor][0] == ",":
                        cursor += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                cursor += 1
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                pending.append(("assign", target, source))
            else:
                raw = tokens[cursor + 1][0]
                cursor += 2
                if tokens[cursor][0] == "#":
                    raise FlushError(f"{path}: parameters on instance {raw} are not expected in a netlist")
                expect("(")
                connections = {}
                while tokens[cursor][0] != ")":
                    if tokens[cursor][0] == ",":
                        cursor += 1
                        continue
                    expect(".")
                    pin = name_key(tokens[cursor][0])
                    cursor += 1
                    expect("(")
                    connections[pin] = None if tokens[cursor][0] == ")" else expression()
                    expect(")")
                cursor += 1
                expect(";")
                pending.append(("instance", keyword, raw, connections))
        module.span = (start, tokens[cursor][1] + len("endmodule"))
        cursor += 1
        for item in pending:
            if item[0] == "assign":
                module.assigns.append((module.expand(item[1]), module.expand(item[2])))
            else:
                _, cell, raw, connections = item
                expanded = {pin: module.expand(expr) for pin, expr in connections.items()}
                module.instances.append(Instance(cell, name_key(raw), raw, expanded))
        modules[module.name] = module
    return modules, text


def read_model_ports(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                             r"(\w+)", text):
        ports[match.group(4)] = (match.group(1), (int(match.group(2)), int(match.group(3)))
                                 if match.group(2) else None)
    return ports


# Design hierarchy and chain tracing

class Design:
    def __init__(self, level, top, netlists):
        self.level = level
        self.modules = {}
        self.texts = {}
        for path in netlists:
            if not os.path.isfile(path):
                raise FlushError(f"no netlist at {path}")
            started = time.time()
            found, text = parse_netlist(path)
            self.texts[path] = text
            # Keep a module's full netlist over an empty stub of it
            for name, module in found.items():
                if name in self.modules:
                    kept = self.modules[name]
                    if module.instances and kept.instances:
                        raise FlushError(f"module {name} is defined in {kept.path} and {path}")
                    if not module.instances:
                        continue
                self.modules[name] = module
            cells = sum(len(module.instances) for module in found.values())
            say(level, f"read {path}: {len(found)} module(s), {cells} instances in {time.time() - started:.1f} s")
        if top not in self.modules:
            raise FlushError(f"no module {top} in the netlists")
        self.top = self.modules[top]

        # Collect the modules, cells and macros under the top
        self.used = []
        order = [top]
        cell_names = set()
        while order:
            module = self.modules[order.pop(0)]
            self.used.append(module)
            for instance in module.instances:
                if instance.cell not in self.modules:
                    cell_names.add(instance.cell)
                elif self.modules[instance.cell] not in self.used and instance.cell not in order:
                    order.append(instance.cell)
        self.models = {}
        for name in sorted(cell_names):
            for folder in MODEL_DIRS:
                path = os.path.join(folder, name + ".sv")
                if os.path.isfile(path):
                    self.models[name] = path
                    break
        self.cells = read_liberty(cell_names, level)
        self.macros = {name: read_model_ports(path) for name, path in self.models.items() if name not in self.cells}
        self.empty = set()
        for name in sorted(cell_names - set(self.cells) - set(self.macros)):
            connected = any(instance.connections for module in self.used for instance in module.instances
                            if instance.cell == name)
            if connected:
                raise FlushError(f"no Liberty cell or model for {name}")
            self.empty.add(name)
        if self.empty:
            say(level, f"cells without pins, left empty: {', '.join(sorted(self.empty))}")

        # Name every pin bit of every instance
        for module in self.used:
            for instance in module.instances:
                ranges = self.pin_ranges(instance.cell)
                for pin, bits in instance.connections.items():
                    width = ranges.get(pin)
                    if width is None:
                        if len(bits) > 1:
                            raise FlushError(f"{module.name}: {len(bits)} bits on the scalar pin "
                                             f"{display(instance.name)}.{pin}")
                        if bits:
                            instance.pins[pin] = bits[0]
                        continue
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
                    if bits and len(bits) != len(names):
                        raise FlushError(f"{module.name}: {len(bits)} bits on {display(instance.name)}.{pin}, "
                                         f"which has {len(names)}")
                    instance.pins.update(zip(names, bits))
        self.clock_memo = {}

    def flat_count(self, module):
        return sum(self.flat_count(self.modules[instance.cell]) if instance.cell in self.modules else 1
                   for instance in module.instances)

    def pin_ranges(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: module.ranges.get(port) for port in module.ports}
        if cell in self.macros:
            return {port: width for port, (_, width) in self.macros[cell].items()}
        return {}

    def pin_direction(self, cell, pin):
        if cell in self.cells:
            info = self.cells[cell]
            return "input" if pin in info.inputs else "output" if pin in info.outputs else None
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].directions.get(base)
        if cell in self.macros and base in self.macros[cell]:
            return self.macros[cell][base][0]
        return None

    def graph(self, module):
        if module.graph is None:
            drivers = {}
            sinks = {}
            for index, instance in enumerate(module.instances):
                for pin, net in instance.pins.items():
                    direction = self.pin_direction(instance.cell, pin)
                    if direction == "output":
                        drivers[net] = (index, pin)
                    elif direction == "input":
                        sinks.setdefault(net, []).append((index, pin))
            aliases = {}
            sources = {}
            for targets, values in module.assigns:
                for target, value in zip(targets, values):
                    aliases.setdefault(value, []).append(target)
                    sources[target] = value
            module.graph = (drivers, sinks, aliases, sources, module.port_bits("input"),
                            module.port_bits("output"))
        return module.graph

    def single_output(self, instance):
        info = self.cells[instance.cell]
        return instance.pins.get(info.outputs[0])

    def reach(self, path, module, net, inverted):
        found = []
        stack = [(path, module, net, inverted)]
        seen = set()
        while stack:
            path, module, net, inverted = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            drivers, sinks, aliases, _, _, outputs = self.graph(module)
            for target in aliases.get(net, ()):
                stack.append((path, module, target, inverted))
            for index, pin in sinks.get(net, ()):
                instance = module.instances[index]
                info = self.cells.get(instance.cell)
                if info and info.kind in ("buffer", "inverter"):
                    following = self.single_output(instance)
                    if following is not None:
                        stack.append((path, module, following, inverted + (info.kind == "inverter")))
                elif info and info.kind == "scan_flop" and pin == "SI":
                    found.append(("flop", path, module, index, inverted))
                elif instance.cell in self.modules:
                    stack.append((path + ((module.name, index),), self.modules[instance.cell], pin, inverted))
            # Count only scan_out among the top's ports, because a chain flop can also drive a functional
            # output through buffers.
            if net in outputs:
                if not path:
                    if net.split("[")[0] == "scan_out":
                        found.append(("port", path, module, net, inverted))
                else:
                    parent_name, index = path[-1]
                    parent = self.modules[parent_name]
                    following = parent.instances[index].pins.get(net)
                    if following is not None:
                        stack.append((path[:-1], parent, following, inverted))
        return found

    def tied_clock(self, module, index):
        instance = module.instances[index]
        net = instance.pins.get(self.cells[instance.cell].clock_pin)
        drivers = self.graph(module)[0]
        return net in drivers and module.instances[drivers[net][0]].cell.startswith("TIELOx1_")

    def flop_name(self, path, module, index):
        names = [display(self.modules[parent].instances[i].name) for parent, i in path]
        return "/".join(names + [display(module.instances[index].name)])

    def clock_local(self, module, net):
        key = (module.name, net)
        if key in self.clock_memo:
            return self.clock_memo[key]
        drivers, _, _, sources, inputs, _ = self.graph(module)
        inverted = 0
        start = net
        result = None
        for _ in range(256):
            if net in inputs:
                result = ("port", net, inverted)
                break
            if net in sources:
                net = sources[net]
                continue
            if net not in drivers:
                result = ("error", f"clock net {display(net)} in {module.name} has no driver")
                break
            index, pin = drivers[net]
            instance = module.instances[index]
            info = self.cells.get(instance.cell)
            if info and info.kind in ("buffer", "inverter"):
                inverted ^= info.kind == "inverter"
                net = instance.pins.get(info.inputs[0])
            elif info and info.kind == "clock_gate":
                net = instance.pins.get(info.gate[0])
            else:
                result = ("error", f"clock net {display(net)} in {module.name} is driven by "
                                   f"{instance.cell} {display(instance.name)}")
                break
            if net is None:
                result = ("error", f"clock path from {display(start)} in {module.name} is unconnected")
                break
        if result is None:
            result = ("error", f"clock path from {display(start)} in {module.name} does not end")
        self.clock_memo[key] = result
        return result

    def clock_of(self, path, module, index):
        instance = module.instances[index]
        info = self.cells[instance.cell]
        net = instance.pins.get(info.clock_pin)
        inverted = int(info.falling)
        while True:
            if net is None:
                return None, f"{self.flop_name(path, module, index)} has no clock"
            result = self.clock_local(module, net)
            if result[0] == "error":
                return None, result[1]
            inverted ^= result[2]
            if not path:
                return (result[1], "falling" if inverted else "rising"), None
            parent_name, parent_index = path[-1]
            module = self.modules[parent_name]
            net = module.instances[parent_index].pins.get(result[1])
            path = path[:-1]

    def trace(self, chain):
        scan_in = self.chain_port("scan_in", chain)
        scan_out = self.chain_port("scan_out", chain)
        path, module, net, inversions = (), self.top, scan_in, 0
        flops = []
        visited = set()
        clocks = set()
        last = "scan_in"
        while True:
            found = self.reach(path, module, net, 0)
            if not found:
                return flops, inversions, clocks, f"{last} reaches no SI pin and no scan_out"
            if len(found) > 1:
                targets = [self.flop_name(*item[1:4]) if item[0] == "flop" else display(item[3]) for item in found]
                return flops, inversions, clocks, f"{last} reaches {len(found)} loads: {', '.join(targets[:3])}"
            item = found[0]
            inversions += item[4]
            if item[0] == "port":
                if item[3] != scan_out:
                    return flops, inversions, clocks, f"{last} reaches {display(item[3])}, not {scan_out}"
                return flops, inversions, clocks, None
            _, path, module, index, _ = item
            if (path, index) in visited:
                return flops, inversions, clocks, f"the chain loops back to {self.flop_name(path, module, index)}"
            visited.add((path, index))
            flops.append((path, module.name, index))
            instance = module.instances[index]
            info = self.cells[instance.cell]
            inversions += info.scan_inverting
            clock, problem = self.clock_of(path, module, index)
            if problem:
                return flops, inversions, clocks, problem
            clocks.add(clock)
            last = self.flop_name(path, module, index)
            net = instance.pins.get(info.scan_output)
            if net is None:
                return flops, inversions, clocks, f"{info.scan_output} of {last} is unconnected"

    def chain_port(self, port, chain):
        return f"{port}[{chain}]" if port in self.top.ranges else port

    def chain_count(self):
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in self.top.directions:
                raise FlushError(f"{self.top.name} has no {port} port")
        widths = [len(self.top.bits(port)) for port in ("scan_in", "scan_out")]
        if widths[0] != widths[1]:
            raise FlushError(f"scan_in has {widths[0]} bits and scan_out {widths[1]}")
        low = min(self.top.ranges.get("scan_in", (0, 0)))
        return list(range(low, low + widths[0]))

    def scan_flops(self, module=None, path=()):
        module = module or self.top
        for index, instance in enumerate(module.instances):
            info = self.cells.get(instance.cell)
            if info and info.kind in ("scan_flop", "flop"):
                yield path, module, index, info.kind
            elif instance.cell in self.modules:
                yield from self.scan_flops(self.modules[instance.cell], path + ((module.name, index),))

    def write_models(self, path):
        with open(path, "w") as handle:
            handle.write("// Generated by scripts/scan_flush.py from the ASAP7 Liberty, do not edit\n\n")
            for name in sorted(self.cells):
                if name in self.models:
                    continue
                handle.write(self.cells[name].model() + "\n")
            for name in sorted(self.empty):
                handle.write(f"module {name} ();\nendmodule\n\n")

    def write_netlist(self, path):
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/scan_flush.py from the netlists of {self.top.name}, do not edit\n\n")
            for module in self.used:
                start, end = module.span
                handle.write(self.texts[module.path][start:end] + "\n\n")


# Simulation

def write_header(path, design, chains, domains):
    top = design.top.name
    lines = [f"// Generated by scripts/scan_flush.py for {top}, do not edit",
             f"#include \"V{top}.h\"",
             f"using Design = V{top};",
             f"static const int domain_count = {len(domains)};",
             "static const char* const domain_names[] = {" + ", ".join(f"\"{d}\"" for d in domains) + "};",
             "static const FlushChain chains[] = {"]
    for chain in chains:
        lines.append(f"  {{{chain['index']}, {len(chain['flops'])}, {chain['inversions'] % 2}, "
                     f"{domains.index(chain['clock'])}}},")
    lines += ["};",
              f"static const int chain_count = {len(chains)};",
              "static void set_clock(Design& design, int domain, int value) {"]
    for number, domain in enumerate(domains):
        lines.append(f"  if (domain == {number}) design.{domain} = value;")
    lines += ["}",
              "static void set_scan_enable(Design& design, int value) { design.scan_en = value; }",
              "static void set_scan_in(Design& design, uint64_t bits) { design.scan_in = bits; }",
              "static uint64_t get_scan_out(Design& design) { return design.scan_out; }",
              f"static const int scan_low_bit = {min(design.chain_count())};",
              f"static const int scan_width = {len(design.chain_count())};", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_logged(command, log_path, timeout, echo=None):
    environment = dict(os.environ)
    for variable in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(variable, None)
    environment["TMPDIR"] = "/tmp"
    output = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, start_new_session=True)

        def copy():
            for line in process.stdout:
                log.write(line)
                output.append(line)
                if echo and echo(line):
                    print("  " + line.rstrip(), flush=True)

        reader = threading.Thread(target=copy, daemon=True)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise FlushError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
        reader.join()
    return process.returncode, output


def simulate(design, chains, domains, out_dir, options):
    level = design.level
    top = design.top.name
    netlist = os.path.join(out_dir, "netlist.v")
    models = os.path.join(out_dir, "cells.sv")
    header = os.path.join(out_dir, "flush_design.h")
    objects = os.path.join(out_dir, "obj")

    # Write the netlist, the cell models and the harness header
    design.write_netlist(netlist)
    design.write_models(models)
    write_header(header, design, chains, domains)
    if not os.path.isfile(HARNESS):
        raise FlushError(f"no harness at {HARNESS}")
    verilator = shutil.which("verilator")
    if not verilator:
        raise FlushError("verilator is not on PATH")
    sources = [models] + sorted(set(design.models.values())) + [netlist]

    # Verilate and compile the model
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    command = [verilator, "--cc", "--exe", "--build", "-j", str(options.jobs), "--no-timing",
               "--top-module", top, "--Mdir", objects, "-o", "flush_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-CFLAGS", f"-I{out_dir}", HARNESS] + sources
    cells = design.flat_count(design.top)
    say(level, f"verilating {cells} instances with {len(design.cells)} cell and {len(design.macros)} macro models")
    started = time.time()
    status, output = run_logged(command, os.path.join(out_dir, "verilator.log"), options.build_timeout)
    if status != 0:
        for line in [line for line in output if "%Error" in line][:10] or output[-10:]:
            print("  " + line.rstrip(), flush=True)
        raise FlushError(f"verilator exit {status}, see {out_dir}/verilator.log")
    say(level, f"model built in {time.time() - started:.0f} s")

    # Run the flush
    command = [os.path.join(objects, "flush_sim"), "--seed", str(options.seed), "--extra", str(options.extra_cycles)]
    started = time.time()
    status, output = run_logged(command, os.path.join(out_dir, "flush_sim.log"), options.run_timeout,
                                echo=lambda line: not line.startswith("result "))
    say(level, f"simulation ran in {time.time() - started:.0f} s, exit {status}")
    results = {}
    for line in output:
        if line.startswith("result "):
            fields = dict(item.split("=", 1) for item in line.split()[1:])
            results[int(fields["chain"])] = fields
    if status != 0 and not results:
        raise FlushError(f"flush_sim exit {status}, see {out_dir}/flush_sim.log")
    return results


def flush(options):
    level = options.top
    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    started = time.time()
    design = Design(level, options.top, options.netlist)

    # Trace every chain from scan_in to scan_out
    chains = []
    for index in design.chain_count():
        flops, inversions, clocks, problem = design.trace(index)
        chain = {"index": index, "flops": flops, "inversions": inversions, "problem": problem}
        if not problem and len(clocks) != 1:
            chain["problem"] = "flops on " + ", ".join(f"{port} {edge}" for port, edge in sorted(clocks))
        if not problem and not flops:
            chain["problem"] = "no flops between scan_in and scan_out"
        if not chain["problem"]:
            chain["clock"] = next(iter(clocks))[0]
        chains.append(chain)
        places = sorted({design.flop_name(path, design.modules[name], i).rpartition("/")[0] or design.top.name
                         for path, name, i in flops})
        state = chain["problem"] or f"{len(flops)} flops, {inversions} inversions, on {chain['clock']}"
        say(level, f"traced chain {index}: {state} ({', '.join(places[:4])})")

    # Count the flops that no chain reaches
    chain_of = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    chained = set(chain_of)
    other_misses = []
    loose = []
    plain = []
    false_spares = []
    spares = {}
    total = 0
    for path, module, index, kind in design.scan_flops():
        name = design.flop_name(path, module, index)
        key = (path, module.name, index)

        # Set spare flops apart, but only scan flops off the chains with the clock on a tie cell
        if SPARE_NAME.match(display(module.instances[index].name)):
            if kind != "scan_flop":
                false_spares.append(f"{name} (no scan flop)")
            elif key in chained:
                false_spares.append(f"{name} (on chain {chain_of[key]})")
            elif not design.tied_clock(module, index):
                false_spares.append(f"{name} (clock not on a TIELO cell)")
            else:
                place = name.rpartition("/")[0] or design.top.name
                spares[place] = spares.get(place, 0) + 1
                continue
        total += 1
        if kind == "flop":
            plain.append(name)
        elif key not in chained:
            loose.append(name)
    if plain:
        other_misses.append(f"{len(plain)} flops have no scan input, such as {', '.join(plain[:3])}")
    if loose:
        other_misses.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    if false_spares:
        other_misses.append(f"{len(false_spares)} flops named as spares are not tied-off spares, such as "
                            f"{', '.join(false_spares[:3])}")
    spare_total = sum(spares.values())
    say(level, f"{total} design flops in the hierarchy, {len(chained)} on traced chains")
    places = f" ({', '.join(f'{place} {count}' for place, count in sorted(spares.items()))})" if spares else ""
    say(level, f"{spare_total} spare flops{places} are not shifted, because their clock and scan inputs are tied "
               f"low, and a metal-only change that uses one connects it to a clock net then")

    # Simulate the chains that traced cleanly
    good = [chain for chain in chains if not chain["problem"]]
    results = {}
    if good:
        domains = sorted({chain["clock"] for chain in good})
        results = simulate(design, good, domains, out_dir, options)

    # Report one line per chain and the verdict
    lines = []
    flushed_chains = 0
    flushed_flops = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        if chain["problem"]:
            lines.append(f"chain {index:2d} MISS trace: {chain['problem']}")
            continue
        result = results.get(index)
        polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        head = f"chain {index:2d} {{}} {chain['clock']:4s} {length:5d} flops {polarity:13s}"
        if result is None:
            lines.append(head.format("MISS") + " no simulation result")
            continue
        compared = int(result["compared"])
        mismatches = int(result["mismatches"])
        held = result.get("held", "-")
        if mismatches == 0 and compared > 0 and held != "no":
            detail = f"{compared} bits returned with delay {length}"
            if held == "yes":
                detail += ", held while other clocks ran"
            lines.append(head.format("pass") + " " + detail)
            flushed_chains += 1
            flushed_flops += length
            continue
        detail = f"{mismatches} of {compared} bits wrong from cycle {result['first']}"
        if int(result["observed"]) >= 0:
            observed_polarity = "inverting" if int(result["observed_invert"]) else "non-inverting"
            detail += f", output matches delay {result['observed']} {observed_polarity}"
        else:
            detail += ", output matches no delay"
        if held == "no":
            detail += ", shifted while its clock was stopped"
        lines.append(head.format("MISS") + " " + detail)
    passed = flushed_chains == len(chains) and not other_misses
    summary = (f"SCAN FLUSH {'PASS' if passed else 'FAIL'} {level}: {flushed_chains} of {len(chains)} chains and "
               f"{flushed_flops} of {total} flops flushed, {spare_total} spare flops beside them not shifted, "
               f"in {time.time() - started:.0f} s")
    report = lines + [f"miss: {miss}" for miss in other_misses] + [summary]
    print("\n".join(report), flush=True)
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0 if passed else MISS


# Broken copies for the negative test

def break_copy(options):
    level = options.top
    design = Design(level, options.top, options.netlist)
    chains = [design.trace(index) for index in design.chain_count()]
    own = [[(path, name, i) for path, name, i in flops if not path] for flops, _, _, _ in chains]
    candidates = [flops for flops in own if len(flops) >= 3]
    if len(candidates) < 2:
        raise FlushError("fewer than two chains with three flops to break")
    first = candidates[0][len(candidates[0]) // 2]
    second = candidates[1][len(candidates[1]) // 2]
    instance = design.top.instances[first[2]]
    text = design.texts[design.top.path]
    start, end = design.top.span
    pattern = re.compile(re.escape(instance.cell) + r"\s+(" + re.escape(instance.raw) + r")\s*\(")
    match = pattern.search(text, start, end)
    if not match:
        raise FlushError(f"cannot find {display(instance.name)} in {design.top.path}")

    # Rename a chained flop into the spare pattern, which leaves its chain and its clock as they were
    if options.kind == "spare":
        taken = {display(item.name) for item in design.top.instances}
        new_name = next(f"spare_99_flop{k}" for k in range(len(taken) + 1) if f"spare_99_flop{k}" not in taken)
        broken = text[:match.start(1)] + new_name + text[match.end(1):]
        change = f"{display(instance.name)} renamed {new_name}, still on its chain and its clock"
    else:
        if options.kind == "si":
            pin = "SI"
            new_net = design.top.instances[second[2]].pins["SI"]
        else:
            # Tie SE low, which the trace cannot see, so only the simulation can catch it
            pin = "SE"
            new_net = "1'b0"
        old_net = instance.pins[pin]

        # Rewrite the one pin inside the instance text
        close = text.index(";", match.end())
        pin_match = re.compile(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, match.end(), close)
        if not pin_match:
            raise FlushError(f"cannot find pin {pin} of {display(instance.name)}")
        written = new_net if new_net.startswith("1'") or not new_net.startswith("\\") else new_net + " "
        broken = text[:pin_match.start(1)] + written + text[pin_match.end(1):]
        change = f"{pin} of {display(instance.name)} moved from {display(old_net)} to {display(new_net)}"
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write(broken)
    say(level, f"broken copy {options.output}: {change}")
    return 0


def negative(options):
    level = options.top
    outcomes = []
    for kind in ("si", "se", "spare"):
        folder = os.path.join(options.out, kind)
        broken = os.path.join(folder, f"{level}_{kind}.v")
        say(level, f"negative case {kind}: writing a broken copy")
        break_copy(argparse.Namespace(top=level, netlist=options.netlist, kind=kind, output=broken))
        say(level, f"negative case {kind}: flushing the broken copy, which must miss")
        flush_options = argparse.Namespace(**vars(options))
        flush_options.netlist = [broken] + options.netlist[1:]
        flush_options.out = folder
        try:
            status = flush(flush_options)
        except Exception as error:
            say(level, f"cannot run: {error if isinstance(error, FlushError) else repr(error)}")
            status = CANNOT_RUN

        # The renamed flop still shifts, so its miss must come from the spare check
        if kind == "spare" and status == MISS:
            with open(os.path.join(folder, "summary.txt")) as handle:
                if "named as spares" not in handle.read():
                    say(level, "negative case spare: the flush missed, but not on the flop named as a spare")
                    status = 0
        outcomes.append((kind, status))
    lines = []
    for kind, status in outcomes:
        caught = status == MISS
        lines.append(f"negative {kind}: flush exit {status}, {'caught' if caught else 'NOT CAUGHT'}")
    passed = all(status == MISS for _, status in outcomes)
    lines.append(f"SCAN FLUSH NEGATIVE {'PASS' if passed else 'FAIL'} {level}: "
                 f"{sum(status == MISS for _, status in outcomes)} of {len(outcomes)} broken copies missed")
    print("\n".join(lines), flush=True)
    return 0 if passed else MISS


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of a final netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("flush", "break", "negative"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", action="append", required=True,
                             help="the top's netlist first, then those of its partitions")
        if name == "break":
            command.add_argument("--kind", choices=("si", "se", "spare"), required=True)
            command.add_argument("--output", required=True)
            continue
        command.add_argument("--out", required=True)
        command.add_argument("--seed", type=int, default=1)
        command.add_argument("--extra-cycles", type=int, default=256)
        command.add_argument("--jobs", type=int, default=2)
        command.add_argument("--build-timeout", type=int, default=3600)
        command.add_argument("--run-timeout", type=int, default=1800)
    options = parser.parse_args()
    try:
        if options.command == "flush":
            return flush(options)
        if options.command == "break":
            return break_copy(options)
        return negative(options)
    except Exception as error:
        say(options.top, f"cannot run: {error if isinstance(error, FlushError) else repr(error)}")
        print(f"SCAN FLUSH FAIL {options.top}: the check could not run", flush=True)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
