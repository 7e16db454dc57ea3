#!/usr/bin/env python3
"""Compare the release database's netlist with the synthesis of the patched RTL
and write the functional ECO patch that makes the first equal to the second."""

import argparse
import hashlib
import json
import re
import sys
import time
from collections import defaultdict

PREFIX = "eco_parity"


class PatchError(Exception):
    pass


# liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    __slots__ = ("kind", "args", "attrs", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", "")
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";" or token == "\n":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            # simple attributes may end at the line without a semicolon
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            value = " ".join(tokens[position + 2:end])
            if value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            stack[-1].attrs[token] = value
            position = end
            continue
        if following == "(":
            depth = 0
            end = position + 1
            while end < count:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            args = "".join(tokens[position + 2:end]).replace('"', "").replace("\n", "")
            end += 1
            while end < count and tokens[end] == "\n":
                end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            position = end
            continue
        position += 1
    return root


class Expression:
    """Liberty boolean function as a Python expression over bit-parallel ints."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()^&*|+]", text)
        self.position = 0
        self.variables = []
        self.python = self.parse_or()
        if self.position != len(self.tokens):
            raise PatchError(f"cannot parse liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
                terms.append(self.parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                terms.append(self.parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            result = "(M ^ " + self.parse_unary() + ")"
        elif token == "(":
            self.position += 1
            result = self.parse_or()
            if self.peek() != ")":
                raise PatchError(f"unbalanced liberty function '{self.text}'")
            self.position += 1
        elif token == "0":
            self.position += 1
            result = "0"
        elif token == "1":
            self.position += 1
            result = "M"
        elif token is None:
            raise PatchError(f"truncated liberty function '{self.text}'")
        else:
            self.position += 1
            if token not in self.variables:
                self.variables.append(token)
            result = "v%d" % self.variables.index(token)
        while self.peek() == "'":
            self.position += 1
            result = "(M ^ " + result + ")"
        return result

    def compile(self, order, mask):
        missing = [name for name in self.variables if name not in order]
        if missing:
            raise PatchError(f"liberty function '{self.text}' uses unknown pins {missing}")
        body = re.sub(r"\bv(\d+)\b", lambda m: "a%d" % order.index(self.variables[int(m.group(1))]), self.python)
        arguments = ", ".join("a%d" % index for index in range(len(order)))
        return eval(f"lambda {arguments}: {body}", {"M": mask})


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = "none"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.pad_pins = set()
        self.clock_pins = set()
        self.buses = {}
        self.state = ()
        self.roles = {}
        self.scan_in = set()
        self.scan_enable = set()

    @property
    def scan_pins(self):
        return self.scan_in | self.scan_enable

    @property
    def single_input(self):
        return self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1


def bus_bits(library, bus):
    bus_type = bus.attrs.get("bus_type")
    for group in library.find("type"):
        if group.args == bus_type:
            first = int(group.attrs.get("bit_from", "0"))
            last = int(group.attrs.get("bit_to", "0"))
            step = -1 if first > last else 1
            return list(range(first, last + step, step))
    raise PatchError(f"bus type {bus_type} of {bus.args} not found")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_liberty_text(handle.read())
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = make_cell(library, group)
                cells[cell.name] = cell
    return cells


def make_cell(library, group):
    cell = CellType(group.args)
    pins = []
    for pin in group.find("pin"):
        pins.append((pin.args, pin))
    for bus in group.find("bus"):
        bits = bus_bits(library, bus)
        cell.buses[bus.args] = bits
        for bit in bits:
            pins.append((f"{bus.args}[{bit}]", bus))
    for name, pin in pins:
        direction = pin.attrs.get("direction", "")
        if pin.attrs.get("is_pad") == "true":
            cell.pad_pins.add(name)
        if direction == "input":
            cell.inputs.append(name)
        elif direction in ("output", "inout"):
            cell.outputs.append(name)
            if "function" in pin.attrs:
                cell.functions[name] = pin.attrs["function"]
            elif "state_function" in pin.attrs:
                cell.functions[name] = pin.attrs["state_function"]
        if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
            cell.clock_pins.add(name)
        if pin.attrs.get("nextstate_type") == "scan_enable":
            cell.scan_enable.add(name)
        elif pin.attrs.get("nextstate_type") == "scan_in":
            cell.scan_in.add(name)

    if group.attrs.get("pad_cell") == "true" or cell.name.startswith("sg13g2_IOPad"):
        cell.kind = "pad"
    elif group.find("memory") or cell.name.startswith("RM_IHPSG13"):
        cell.kind = "macro"
        cell.clock_pins |= {name for name in cell.inputs if name.endswith("CLK")}
    elif "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "icg"
    elif group.find("ff") or group.find("ff_bank"):
        cell.kind = "ff"
        flop = (group.find("ff") or group.find("ff_bank"))[0]
        cell.state = tuple(flop.args.split(",")[:2])
        cell.clock_pins |= set(Expression(flop.attrs.get("clocked_on", "")).variables)
        functional = flop.attrs.get("next_state", "")
        for test in group.find("test_cell"):
            for test_flop in test.find("ff"):
                functional = test_flop.attrs.get("next_state", functional)
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attrs.get("signal_type") == "test_scan_in":
                    cell.scan_in.add(pin.args)
                elif pin.attrs.get("signal_type") == "test_scan_enable":
                    cell.scan_enable.add(pin.args)
        cell.roles["next"] = functional
        if "clear" in flop.attrs:
            cell.roles["clear"] = flop.attrs["clear"]
        if "preset" in flop.attrs:
            cell.roles["preset"] = flop.attrs["preset"]
    elif group.find("latch"):
        cell.kind = "latch"
        latch = group.find("latch")[0]
        cell.state = tuple(latch.args.split(",")[:2])
    elif cell.functions and all(function.strip() in ("0", "1") for function in cell.functions.values()):
        cell.kind = "tie"
    elif cell.functions:
        cell.kind = "comb"
    return cell


# netlist

class Instance:
    __slots__ = ("name", "master", "pins", "statement")

    def __init__(self, name, master, pins, statement):
        self.name = name
        self.master = master
        self.pins = pins
        self.statement = statement


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        head, _, tail = text[1:].partition(" ")
        return head + tail.strip()
    return text.replace(" ", "")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*([\w\[\]]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        parts = text.split(";")
        self.tail = parts.pop()
        self.statements = parts
        self.instances = {}
        self.assigns = []
        self.inputs = []
        self.outputs = []
        self.net_text = {}
        self.module = None
        self.first_instance = None
        for index, statement in enumerate(parts):
            word = statement.lstrip()[:7]
            if word.startswith("module"):
                self.module = re.match(r"\s*module\s+(\S+?)\s*\(", statement).group(1)
                continue
            if word.startswith(("input", "output", "inout", "wire")):
                self.declare(statement)
                continue
            if word.startswith("assign"):
                left, _, right = statement.strip()[6:].partition("=")
                self.assigns.append((self.reference(left), self.reference(right)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                if statement.strip():
                    raise PatchError(f"{path}: cannot read statement '{statement.strip()[:80]}'")
                continue
            master, name, body = match.groups()
            cell = cells.get(master)
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                if connection.startswith("{"):
                    items = [item for item in connection[1:-1].split(",")]
                    bits = cell.buses.get(pin) if cell else None
                    if bits is None or len(bits) != len(items):
                        raise PatchError(f"{path}: bus {pin} of {net_name(name)} does not fit {master}")
                    for bit, item in zip(bits, items):
                        pins[f"{pin}[{bit}]"] = self.reference(item)
                elif connection:
                    if cell and pin in cell.buses:
                        raise PatchError(f"{path}: vector net on bus {pin} of {net_name(name)} is not supported")
                    pins[pin] = self.reference(connection)
            name = net_name(name)
            if self.first_instance is None:
                self.first_instance = index
            self.instances[name] = Instance(name, master, pins, index)

    def reference(self, text):
        text = text.strip()
        name = net_name(text)
        if re.fullmatch(r"\d*'[bB][01]", name):
            return "1'b" + name[-1]
        self.net_text.setdefault(name, text + " " if text.startswith("\\") else text)
        return name

    def declare(self, statement):
        match = DECLARATION.match(statement)
        direction, span, first, last, names = match.groups()
        for item in names.split(","):
            item = net_name(item)
            if not item:
                continue
            if span:
                low, high = sorted((int(first), int(last)))
                bits = [f"{item}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [item]
            if direction == "input":
                self.inputs.extend(bits)
            elif direction == "output":
                self.outputs.extend(bits)
            for bit in bits:
                self.net_text.setdefault(bit, bit if span else escape(bit))

    def text_of(self, net):
        if net.startswith("1'b"):
            return net
        return self.net_text.get(net) or escape(net)


def register_base(name):
    index = name.find("$_")
    return name[:index] if index > 0 else name


def read_placement(path):
    places = {}
    if not path:
        return places
    with open(path) as handle:
        inside = False
        pending = ""
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            if match:
                places[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(match.group(2)), int(match.group(3)))
            pending = ""
    return places


# simulation model

class Model:
    """Combinational view of one netlist: opaque sources, evaluation order and endpoints."""

    def __init__(self, netlist, cells, tag, excluded_ports=()):
        self.netlist = netlist
        self.cells = cells
        self.tag = tag
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = []
        self.constants = []
        self.gates = []
        self.endpoints = {}
        self.registers = {}
        self.excluded = []
        instances = netlist.instances
        pad_port = {}

        for instance in instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise PatchError(f"{netlist.path}: no liberty for {instance.master} ({instance.name})")
            for pin, net in instance.pins.items():
                if pin in cell.pad_pins:
                    pad_port[instance.name] = net
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        raise PatchError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif cell.kind != "none":
                    self.loads[net].append((instance.name, pin))
        for index, (left, right) in enumerate(netlist.assigns):
            self.driver[left] = ("assign", index)
            self.loads[right].append(("assign", index))

        for instance in instances.values():
            cell = cells[instance.master]
            kind = cell.kind
            pins = instance.pins
            if kind == "comb" or kind == "tie":
                outputs = [(pins[pin], cell.name, pin) for pin in cell.outputs if pin in pins and pin in cell.functions]
                if kind == "tie":
                    for net, _, pin in outputs:
                        self.constants.append((net, cell.functions[pin].strip() == "1"))
                elif outputs:
                    self.gates.append((instance.name, cell, outputs))
            elif kind == "ff":
                base = register_base(instance.name)
                if base in self.registers:
                    raise PatchError(f"{netlist.path}: two registers named {base}")
                self.registers[base] = instance.name
                for pin in cell.outputs:
                    if pin in pins:
                        self.sources.append((pins[pin], ("reg", base), cell.functions.get(pin, cell.state[0]), cell.state))
                for role, function in cell.roles.items():
                    self.endpoints[("reg", base, role)] = (instance.name, cell, role, function)
            elif kind == "latch":
                for pin in cell.outputs:
                    if pin in pins:
                        self.sources.append((pins[pin], ("latch", instance.name), cell.functions.get(pin, cell.state[0]), cell.state))
                for pin in cell.inputs:
                    if pin in pins:
                        self.endpoints[("latch", instance.name, pin)] = (instance.name, cell, pin, pin)
            elif kind in ("icg", "pad", "macro"):
                for pin in cell.outputs:
                    if pin in pins and pin not in cell.pad_pins:
                        self.sources.append((pins[pin], (kind, instance.name, pin), None, None))
                port = pad_port.get(instance.name, "")
                scan_output = kind == "pad" and port.split("[")[0] in excluded_ports
                for pin in cell.inputs:
                    if pin in pins and pin not in cell.pad_pins and not (kind == "icg" and pin in cell.clock_pins):
                        if scan_output:
                            self.excluded.append((instance.name, pin))
                            continue
                        self.endpoints[(kind, instance.name, pin)] = (instance.name, cell, pin, pin)
        for port in netlist.inputs:
            if port not in self.driver:
                self.sources.append((port, ("port", port), None, None))
        for port in netlist.outputs:
            if port in self.driver:
                self.endpoints[("port", port)] = (None, None, port, port)
        self.pad_port = pad_port
        self.order()

    def order(self):
        gate_of = {}
        for index, (_, _, outputs) in enumerate(self.gates):
            for net, _, _ in outputs:
                gate_of[net] = index
        assign_base = len(self.gates)
        for index, (left, _) in enumerate(self.netlist.assigns):
            gate_of[left] = assign_base + index
        inputs = []
        for name, cell, _ in self.gates:
            pins = self.netlist.instances[name].pins
            inputs.append([pins.get(pin) for pin in cell.inputs])
        for _, right in self.netlist.assigns:
            inputs.append([right])
        waiting = [0] * len(inputs)
        users = defaultdict(list)
        for index, nets in enumerate(inputs):
            for net in set(nets):
                if net is not None and net in gate_of:
                    waiting[index] += 1
                    users[gate_of[net]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        sequence = []
        while ready:
            index = ready.pop()
            sequence.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(sequence) != len(inputs):
            stuck = [self.gates[index][0] for index, count in enumerate(waiting) if count and index < assign_base][:5]
            raise PatchError(f"{self.netlist.path}: combinational loop through {', '.join(stuck)}")
        self.sequence = sequence
        self.gate_inputs = inputs

    def simulate(self, width, seed):
        mask = (1 << width) - 1
        functions = {}
        values = {"1'b0": 0, "1'b1": mask}
        for net, key, function, state in self.sources:
            value = random_bits(seed, key, width)
            if function is not None:
                compiled = compile_function(functions, function, mask)
                arguments = {state[0]: value, state[1] if len(state) > 1 else "": mask ^ value}
                value = compiled[0](*[arguments.get(name, 0) for name in compiled[1]])
            values[net] = value
        for net, high in self.constants:
            values[net] = mask if high else 0
        assign_base = len(self.gates)
        undriven = set()
        for index in self.sequence:
            nets = self.gate_inputs[index]
            arguments = []
            for net in nets:
                value = values.get(net)
                if value is None:
                    value = random_bits(seed, ("undriven", self.tag, net), width)
                    values[net] = value
                    undriven.add(net)
                arguments.append(value)
            if index >= assign_base:
                values[self.netlist.assigns[index - assign_base][0]] = arguments[0]
                continue
            _, cell, outputs = self.gates[index]
            for net, master, pin in outputs:
                key = (master, pin)
                compiled = functions.get(key)
                if compiled is None:
                    expression = Expression(cell.functions[pin])
                    compiled = functions[key] = expression.compile(cell.inputs, mask)
                values[net] = compiled(*arguments)
        self.values = values
        self.undriven = undriven
        self.mask = mask
        return values

    def endpoint_values(self, seed):
        results = {}
        functions = {}
        width = self.mask.bit_length()
        for key, (name, cell, role, function) in self.endpoints.items():
            if name is None:
                results[key] = self.value(role, seed, width)
                continue
            pins = self.netlist.instances[name].pins
            compiled = compile_function(functions, function, self.mask)
            arguments = [self.value(pins.get(pin), seed, width) for pin in compiled[1]]
            results[key] = compiled[0](*arguments)
        return results

    def value(self, net, seed, width):
        if net is None:
            return 0
        value = self.values.get(net)
        if value is None:
            value = self.values[net] = random_bits(seed, ("undriven", self.tag, net), width)
            self.undriven.add(net)
        return value


def structural_constants(model):
    fixed = {net for net, _ in model.constants} | {"1'b0", "1'b1"}
    for index in model.sequence:
        if index < len(model.gates) and all(net in fixed for net in model.gate_inputs[index]):
            fixed.update(net for net, _, _ in model.gates[index][2])
    return fixed


def compile_function(cache, function, mask, cell=None):
    compiled = cache.get(function)
    if compiled is None:
        if cell is not None:
            compiled = cache[function] = Expression(cell.functions[function[1]]).compile(cell.inputs, mask)
        else:
            expression = Expression(function)
            compiled = cache[function] = (expression.compile(expression.variables, mask), expression.variables)
    return compiled


def random_bits(seed, key, width):
    digest = hashlib.shake_256(repr((seed, key)).encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


def role_pin(cell, role):
    """The single pin behind a register role or an endpoint pin, and the role's function of it."""
    if cell.kind != "ff":
        return role, role
    expression = Expression(cell.roles[role])
    if len(expression.variables) != 1:
        raise PatchError(f"{cell.name}: {role} '{cell.roles[role]}' is not a function of one pin")
    pin = expression.variables[0]
    return pin, expression.python.replace("v0", "x")


# structure of the release

def clock_nets(model):
    nets = set()
    work = []
    cells = model.cells
    for instance in model.netlist.instances.values():
        cell = cells[instance.master]
        for pin in cell.clock_pins:
            net = instance.pins.get(pin)
            if net is not None:
                work.append(net)
    while work:
        net = work.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = model.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        instance = model.netlist.instances[driver[0]]
        cell = cells[instance.master]
        if cell.single_input:
            following = [cell.inputs[0]]
        elif cell.kind == "icg":
            following = list(cell.clock_pins)
        elif cell.kind == "comb" and cell.name.startswith("sg13g2_mux2"):
            following = ["A0", "A1"]
        else:
            following = []
        for pin in following:
            if pin in instance.pins:
                work.append(instance.pins[pin])
    return nets


def buffer_tree(model, roots):
    """Nets reached from the roots through buffers, inverters and delay cells, and their cells."""
    nets = set()
    tree = set()
    work = list(roots)
    while work:
        net = work.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in model.loads.get(net, ()):
            if name == "assign":
                continue
            instance = model.netlist.instances[name]
            cell = model.cells[instance.master]
            if cell.single_input:
                tree.add(name)
                work.append(instance.pins[cell.outputs[0]])
    return nets, tree


def port_pad_output(model, port):
    for name, net in model.pad_port.items():
        if net == port:
            instance = model.netlist.instances[name]
            cell = model.cells[instance.master]
            return [instance.pins[pin] for pin in cell.outputs if pin in instance.pins and pin not in cell.pad_pins]
    return []


# patch construction

class Patcher:
    def __init__(self, release, patched, places):
        self.release = release
        self.patched = patched
        self.places = places
        self.mask = release.mask
        self.resolved = {}
        self.added = []
        self.new_nets = []
        self.reconnects = []
        self.registers = []
        self.pending = []
        self.reference = {}
        self.used_names = set(release.netlist.instances) | set(release.driver) | set(release.loads)
        self.counter = 0
        self.clocks = None
        self.functions = {}
        self.deep_width = 0
        self.tainted = set()
        self.verified = {}
        self.fixed = set()

        release_values = release.values
        self.clock = clock_nets(release)
        scan_enable = []
        for port in SCAN_ENABLE_PORTS:
            scan_enable += port_pad_output(release, port)
        self.scan_nets, self.scan_cells = buffer_tree(release, scan_enable)
        self.index = defaultdict(list)
        self.ties = {0: [], self.mask: []}
        for net, (name, _) in release.driver.items():
            if net in self.clock or name == "assign":
                continue
            value = release_values.get(net)
            if value is None:
                continue
            self.index[value].append(net)
        for net, high in release.constants:
            if net not in self.clock:
                self.ties[self.mask if high else 0].append(net)

    def name(self):
        while True:
            self.counter += 1
            instance = f"{PREFIX}_{self.counter}"
            net = f"{PREFIX}_net_{self.counter}"
            if instance not in self.used_names and net not in self.used_names:
                return instance, net

    def location(self, net):
        driver = self.release.driver.get(net)
        if driver is None:
            return None
        return self.places.get(driver[0])

    def pick(self, candidates, reference):
        def cost(net):
            place = self.location(net)
            if place is None or reference is None:
                distance = float("inf")
            else:
                distance = abs(place[0] - reference[0]) + abs(place[1] - reference[1])
            return (net in self.scan_nets, distance, net)
        return min(candidates, key=cost)

    def find(self, net, reference):
        value = self.patched.values[net]
        if net in self.tainted:
            return None
        if net in self.verified:
            return self.pick(self.verified[net], reference)
        if net.startswith("1'b"):
            if not self.ties[value]:
                raise PatchError(f"no tie cell in the release for the constant {net}")
            return self.pick(self.ties[value], reference)
        if value == 0 or value == self.mask:
            driver = self.patched.driver.get(net)
            if driver is None or driver[0] == "assign":
                return None
            if net not in self.fixed or not self.ties[value]:
                return None
            return self.pick(self.ties[value], reference)
        candidates = self.verified.get(net) or self.index.get(value)
        if not candidates:
            return None
        return self.pick(candidates, reference)

    def resolve(self, root, reference):
        patched = self.patched
        instances = patched.netlist.instances
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.resolved:
                stack.pop()
                continue
            match = self.find(net, reference)
            if match is not None:
                self.resolved[net] = match
                stack.pop()
                continue
            driver = patched.driver.get(net)
            if driver is None:
                raise PatchError(f"patched net {net} has no driver and no equal in the release")
            if driver[0] == "assign":
                right = patched.netlist.assigns[driver[1]][1]
                if right in self.resolved:
                    self.resolved[net] = self.resolved[right]
                    stack.pop()
                else:
                    stack.append(right)
                continue
            instance = instances[driver[0]]
            cell = patched.cells[instance.master]
            if cell.kind in ("comb", "tie"):
                missing = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins and instance.pins[pin] not in self.resolved]
                if missing:
                    stack.extend(missing)
                    continue
                self.add_gate(instance, cell)
                stack.pop()
            elif cell.kind == "ff" and register_base(instance.name) not in self.release.registers:
                self.add_register(instance, cell, reference)
                stack.pop()
            else:
                raise PatchError(f"patched net {net} (driven by {instance.name}, {cell.kind}) has no equal in the release")
        return self.resolved[root]

    def add_gate(self, instance, cell):
        name, first = self.name()
        connections = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                connections[pin] = self.resolved[instance.pins[pin]]
        outputs = [pin for pin in cell.outputs if pin in instance.pins]
        for position, pin in enumerate(outputs):
            net = first if position == 0 else self.name()[1]
            self.new_nets.append(net)
            self.used_names.add(net)
            connections[pin] = net
            self.resolved[instance.pins[pin]] = net
        self.used_names.add(name)
        self.added.append({"name": name, "master": instance.master, "connections": connections})

    def add_register(self, instance, cell, reference):
        if instance.name in self.used_names:
            raise PatchError(f"new register {instance.name} clashes with a release name")
        connections = {}
        for pin in cell.outputs:
            if pin in instance.pins:
                net = instance.pins[pin]
                if net in self.used_names:
                    net = self.name()[1]
                self.new_nets.append(net)
                self.used_names.add(net)
                connections[pin] = net
                self.resolved[instance.pins[pin]] = net
        self.used_names.add(instance.name)
        entry = {"name": instance.name, "master": instance.master, "connections": connections}
        self.added.append(entry)
        clock_like = self.clock_like(instance, cell)
        self.registers.append({"name": instance.name, "clock_like": clock_like})
        if reference is None:
            reference = self.places.get(clock_like)
        for pin in cell.inputs:
            if pin in instance.pins and pin not in cell.clock_pins:
                self.pending.append((entry, pin, instance.pins[pin], reference))

    def clock_root(self, net):
        patched = self.patched
        while True:
            driver = patched.driver.get(net)
            if driver is None or driver[0] == "assign":
                return net
            source = patched.netlist.instances[driver[0]]
            source_cell = patched.cells[source.master]
            if not source_cell.single_input:
                return net
            net = source.pins[source_cell.inputs[0]]

    def clock_like(self, instance, cell):
        patched = self.patched
        if self.clocks is None:
            self.clocks = {}
            for base, name in patched.registers.items():
                if base in self.release.registers:
                    other = patched.netlist.instances[name]
                    other_cell = patched.cells[other.master]
                    clock = next((other.pins[pin] for pin in other_cell.clock_pins if pin in other.pins), None)
                    self.clocks[name] = (clock, self.clock_root(clock))
        clock = next((instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins), None)
        root = self.clock_root(clock)
        best = None
        for name, (other_clock, other_root) in self.clocks.items():
            if other_root != root:
                continue
            same_net = other_clock == clock
            release_name = self.release.registers[register_base(name)]
            common = len(common_prefix(name, instance.name))
            score = (same_net, common, release_name)
            if best is None or score > best[0]:
                best = (score, release_name)
        if best is None:
            raise PatchError(f"no release register shares the clock of {instance.name}")
        return best[1]

    def suspects(self, width):
        """Patched nets in the fan-out of new logic, unless a deeper simulation confirms their match."""
        patched = self.patched
        self.deep = {id(patched): {}, id(self.release): {}}
        self.deep_width = max(64, width // 64 * 64)
        tainted = set()
        verified = {}
        fixed = structural_constants(patched)

        # nets that are constant on the signatures are told apart on the deeper patterns
        release = self.release
        release_fixed = structural_constants(release)
        rare = defaultdict(list)
        for net, (name, _) in release.driver.items():
            if release.values.get(net) in (0, self.mask) and net not in release_fixed and net not in self.clock:
                if name != "assign" and release.cells[release.netlist.instances[name].master].kind == "comb":
                    rare[self.deep_value(release, net)].append(net)
        for net, key, _, _ in patched.sources:
            if key[0] == "reg" and key[1] not in self.release.registers:
                tainted.add(net)
        for index in patched.sequence:
            if index >= len(patched.gates):
                left, right = patched.netlist.assigns[index - len(patched.gates)]
                if right in tainted:
                    tainted.add(left)
                continue
            _, cell, outputs = patched.gates[index]
            inputs = patched.gate_inputs[index]
            if all(net in fixed for net in inputs):
                fixed.update(net for net, _, _ in outputs)
                continue
            touched = any(net in tainted for net in inputs)
            for net, _, _ in outputs:
                value = patched.values[net]
                if value in (0, self.mask):
                    candidates = rare.get(self.deep_value(patched, net))
                    if candidates:
                        verified[net] = candidates
                    else:
                        tainted.add(net)
                    continue
                candidates = self.index.get(value)
                if not candidates:
                    tainted.add(net)
                elif touched:
                    # rare conditions (a decoded state, a pointer value) can hide a change from the
                    # signatures, so the match must hold on many more patterns
                    expected = self.deep_value(patched, net)
                    good = [item for item in candidates[:16] if self.deep_value(self.release, item) == expected]
                    if good:
                        verified[net] = good
                    else:
                        tainted.add(net)
        self.tainted = tainted
        self.verified = verified
        self.fixed = fixed
        self.deep = None
        return tainted

    def deep_value(self, model, root):
        values = self.deep[id(model)]
        width = self.deep_width
        mask = (1 << width) - 1
        if not values:
            values["1'b0"] = 0
            values["1'b1"] = mask
            for net, key, function, state in model.sources:
                values[net] = (key, function, state)
            for net, high in model.constants:
                values[net] = mask if high else 0
        stack = [root]
        while stack:
            net = stack[-1]
            value = values.get(net)
            if isinstance(value, int):
                stack.pop()
                continue
            if isinstance(value, tuple):
                key, function, state = value
                value = random_bits("deep", key, width)
                if function is not None:
                    compiled = compile_function(self.functions, function, mask)
                    arguments = {state[0]: value, state[1] if len(state) > 1 else "": mask ^ value}
                    value = compiled[0](*[arguments.get(name, 0) for name in compiled[1]])
                values[net] = value
                stack.pop()
                continue
            driver = model.driver.get(net)
            if driver is None:
                values[net] = random_bits("deep", ("undriven", model.tag, net), width)
                stack.pop()
                continue
            if driver[0] == "assign":
                right = model.netlist.assigns[driver[1]][1]
                if isinstance(values.get(right), int):
                    values[net] = values[right]
                    stack.pop()
                else:
                    stack.append(right)
                continue
            instance = model.netlist.instances[driver[0]]
            cell = model.cells[instance.master]
            inputs = [instance.pins.get(pin) for pin in cell.inputs]
            missing = [item for item in inputs if not isinstance(values.get(item), int)]
            if missing:
                stack.extend(missing)
                continue
            function = compile_function(self.functions, (cell.name, driver[1]), mask, cell)
            values[net] = function(*[values[item] for item in inputs])
            stack.pop()
        return values[root]

    def run(self, changed):
        release_instances = self.release.netlist.instances
        for key in sorted(changed, key=str):
            if key not in self.patched.endpoints:
                continue
            if key not in self.release.endpoints:
                continue
            name, cell, role, _ = self.release.endpoints[key]
            patched_name, patched_cell, patched_role, _ = self.patched.endpoints[key]
            if name is None:
                raise PatchError(f"output port {role} changes function, which the patch cannot express")
            pin, form = role_pin(cell, role)
            patched_pin, patched_form = role_pin(patched_cell, patched_role)
            if form != patched_form:
                raise PatchError(f"register {name} changes its {role} from '{cell.roles[role]}' to '{patched_cell.roles[patched_role]}'")
            source = self.patched.netlist.instances[patched_name].pins.get(patched_pin)
            if source is None:
                raise PatchError(f"{patched_name}.{patched_pin} is unconnected in the patched netlist")
            target = self.resolve(source, self.places.get(name))
            if release_instances[name].pins.get(pin) != target:
                self.reconnects.append({"instance": name, "pin": pin, "net": target})
        for base, name in sorted(self.patched.registers.items()):
            if base not in self.release.registers and name not in self.used_names:
                instance = self.patched.netlist.instances[name]
                self.add_register(instance, self.patched.cells[instance.master], None)
        while self.pending:
            entry, pin, source, reference = self.pending.pop(0)
            entry["connections"][pin] = self.resolve(source, reference)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


# patch application and sweep

def apply_patch(netlist, cells, patch):
    """Copy of the release netlist with additions and reconnects, before the sweep."""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.instances = dict(netlist.instances)
    copy.assigns = list(netlist.assigns)
    copy.net_text = dict(netlist.net_text)
    for item in patch["reconnect"]:
        old = copy.instances.get(item["instance"])
        if old is None:
            raise PatchError(f"reconnect of unknown instance {item['instance']}")
        pins = dict(old.pins)
        pins[item["pin"]] = item["net"]
        copy.instances[old.name] = Instance(old.name, old.master, pins, old.statement)
    for item in patch["add"]:
        copy.instances[item["name"]] = Instance(item["name"], item["master"], dict(item["connections"]), None)
    for name in patch["remove"]:
        copy.instances.pop(name, None)
    return copy


def sweep(model, patch, protected_nets, removed_registers):
    netlist = model.netlist
    cells = model.cells
    loads = defaultdict(int)
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.kind == "none":
            continue
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is not None:
                loads[net] += 1
    for _, right in netlist.assigns:
        loads[right] += 1
    for port in netlist.outputs:
        loads[port] += 1
    work = [item["old"] for item in patch["reconnect"]]
    removed = set()
    for name in removed_registers:
        instance = netlist.instances[name]
        cell = cells[instance.master]
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is not None:
                loads[net] -= 1
                work.append(net)
        removed.add(name)
    while work:
        net = work.pop()
        if loads[net] > 0 or net in protected_nets:
            continue
        driver = model.driver.get(net)
        if driver is None or driver[0] == "assign" or driver[0] in removed:
            continue
        instance = netlist.instances[driver[0]]
        cell = cells[instance.master]
        if cell.kind not in ("comb", "tie"):
            continue
        outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
        if any(loads[output] > 0 or output in protected_nets for output in outputs):
            continue
        removed.add(instance.name)
        for pin in cell.inputs:
            source = instance.pins.get(pin)
            if source is not None:
                loads[source] -= 1
                work.append(source)
    return removed


# verilog output

def write_netlist(path, netlist, cells, patch, clock_of, bridges):
    removed = set(patch["remove"])
    reconnected = defaultdict(dict)
    for item in patch["reconnect"]:
        reconnected[item["instance"]][item["pin"]] = item["net"]
    by_statement = {instance.statement: instance for instance in netlist.instances.values()}
    with open(path, "w") as out:
        for index, statement in enumerate(netlist.statements):
            if index == netlist.first_instance:
                for net in patch["new_nets"]:
                    out.write(f"\n wire {escape(net)};")
            instance = by_statement.get(index)
            if instance is None:
                out.write(statement + ";")
                continue
            if instance.name in removed:
                continue
            if instance.name in reconnected:
                pins = dict(instance.pins)
                pins.update(reconnected[instance.name])
                out.write("\n" + instance_text(instance.master, escape(instance.name), pins, cells, netlist))
                continue
            out.write(statement + ";")
        for item in patch["add"]:
            pins = dict(item["connections"])
            if item["name"] in clock_of:
                pins.update(clock_of[item["name"]])
            out.write("\n" + instance_text(item["master"], escape(item["name"]), pins, cells, netlist))
        for left, right in bridges:
            out.write(f"\n assign {netlist.text_of(left)} = {netlist.text_of(right)};")
        out.write(netlist.tail)


def instance_text(master, name, pins, cells, netlist):
    cell = cells[master]
    connections = []
    seen = set()
    for pin in pins:
        base = pin.split("[")[0]
        if base in cell.buses:
            if base in seen:
                continue
            seen.add(base)
            items = [netlist.text_of(pins[f"{base}[{bit}]"]) for bit in cell.buses[base]]
            connections.append(f".{base}({{{', '.join(items)}}})")
        else:
            connections.append(f".{pin}({netlist.text_of(pins[pin])})")
    return f" {master} {name} (" + ",\n    ".join(connections) + ");"


# main

SCAN_ENABLE_PORTS = ["scan_en"]


def compare(release_values, patched_values, release_model, patched_model):
    changed = []
    for key in patched_model.endpoints:
        if key not in release_model.endpoints or release_values[key] != patched_values[key]:
            changed.append(key)
    missing = [key for key in release_model.endpoints if key not in patched_model.endpoints]
    return changed, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist of the release database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched rtl")
    parser.add_argument("--def", dest="def_file", help="placement of the release database")
    parser.add_argument("--lib", action="append", required=True, help="liberty file, repeatable")
    parser.add_argument("--out", required=True, help="patch file (json)")
    parser.add_argument("--netlist", help="patched copy of the release netlist")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns, a multiple of 64")
    parser.add_argument("--deep-patterns", type=int, default=131072, help="patterns for nets behind new logic")
    parser.add_argument("--seed", default="tofino")
    parser.add_argument("--scan-outputs", default="scan_out", help="ports whose pads carry scan data only")
    parser.add_argument("--scan-enable", default="scan_en", help="port of the scan enable")
    parser.add_argument("--break-patch", choices=["master", "reconnect"], help="spoil the patch before the self-check")
    parser.add_argument("--expect-equal", action="store_true",
                        help="check a finished layout: fail unless no endpoint differs from the patched netlist")
    options = parser.parse_args()
    start = time.time()
    width = max(64, options.patterns // 64 * 64)
    SCAN_ENABLE_PORTS[:] = [options.scan_enable]
    scan_outputs = set(options.scan_outputs.split(","))

    try:
        cells = read_liberty(options.lib)
        release = Netlist(options.release, cells)
        patched = Netlist(options.patched, cells)
        if release.module != patched.module:
            raise PatchError(f"modules differ: {release.module} and {patched.module}")
        places = read_placement(options.def_file)
        release_model = Model(release, cells, "release", scan_outputs)
        patched_model = Model(patched, cells, "patched", scan_outputs)
        loaded = time.time()

        # signatures and changed endpoints
        release_model.simulate(width, options.seed)
        patched_model.simulate(width, options.seed)
        release_ends = release_model.endpoint_values(options.seed)
        patched_ends = patched_model.endpoint_values(options.seed)
        changed, vanished = compare(release_ends, patched_ends, release_model, patched_model)
        if options.expect_equal:
            for key in sorted(changed, key=str)[:10]:
                print(f"differs: {key}")
            for key in sorted(vanished, key=str)[:10]:
                print(f"no counterpart: {key}")
            print(f"layout against the patched netlist: {len(changed)} endpoints differ, {len(vanished)} have no counterpart,"
                  f" {len(release_ends)} compared on {width} patterns")
            if changed or vanished:
                raise PatchError("the layout's netlist is not the patched netlist")
            print("layout netlist equals the patched netlist on these patterns")
            return 0
        patcher = Patcher(release_model, patched_model, places)
        tainted = patcher.suspects(options.deep_patterns)
        changed = set(changed)
        for key, (name, cell, role, function) in patched_model.endpoints.items():
            if name is None:
                nets = [role]
            else:
                pins = patched.instances[name].pins
                nets = [pins.get(pin) for pin in Expression(function).variables]
            if any(net in tainted for net in nets):
                changed.add(key)
        removed_registers = sorted(release_model.registers[key[1]] for key in vanished
                                   if key[0] == "reg" and key[1] not in patched_model.registers)
        removed_registers = sorted(set(removed_registers))
        other = [key for key in vanished if not (key[0] == "reg" and key[1] not in patched_model.registers)]
        if other:
            raise PatchError("release endpoints without a counterpart: " + ", ".join(map(str, other[:5])))

        # rebuild the changed cones
        patcher.run(changed)
        for item in patcher.reconnects:
            item["old"] = release.instances[item["instance"]].pins.get(item["pin"])
        patch = {"reconnect": patcher.reconnects, "add": patcher.added, "remove": []}

        # sweep
        protected = patcher.clock
        added_copy = apply_patch(release, cells, patch)
        swept_model = Model(added_copy, cells, "swept", scan_outputs)
        removed = sweep(swept_model, patch, protected, removed_registers)
        for item in patcher.reconnects:
            item.pop("old")
        patch = {
            "release_netlist": options.release,
            "patched_netlist": options.patched,
            "remove": sorted(removed),
            "new_nets": patcher.new_nets,
            "add": patcher.added,
            "reconnect": patcher.reconnects,
            "registers": patcher.registers,
            "removed_registers": removed_registers,
        }
        patch["summary"] = {
            "cells_added": len(patcher.added) - len(patcher.registers),
            "cells_removed": len(removed) - len(removed_registers),
            "registers_added": len(patcher.registers),
            "registers_removed": len(removed_registers),
            "endpoints_changed": len(changed),
            "nets_new": len(patcher.new_nets),
        }
        built = time.time()

        # spoilt patch for testing the self-check
        check = json.loads(json.dumps(patch))
        if options.break_patch == "master":
            new_registers = {item["name"] for item in check["registers"]}
            victims = [(item, spoil_master(cells, item["master"])) for item in check["add"] if item["name"] not in new_registers]
            victims = [(item, master) for item, master in victims if master]
            if not victims:
                raise PatchError("--break-patch master needs an added gate with a look-alike cell")
            victim, master = victims[0]
            print(f"break: {victim['name']} changed from {victim['master']} to {master}")
            victim["master"] = master
        elif options.break_patch == "reconnect":
            if not check["reconnect"]:
                raise PatchError("--break-patch reconnect needs a reconnect")
            victim = check["reconnect"].pop(0)
            print(f"break: reconnect of {victim['instance']}.{victim['pin']} dropped")

        # self-check with fresh patterns
        final = apply_patch(release, cells, check)
        final_model = Model(final, cells, "final", scan_outputs)
        fresh = options.seed + ":check"
        final_model.simulate(width, fresh)
        patched_model.simulate(width, fresh)
        final_ends = final_model.endpoint_values(fresh)
        patched_ends = patched_model.endpoint_values(fresh)
        bad = [key for key in patched_model.endpoints if final_ends.get(key) != patched_ends[key]]
        extra = [key for key in final_model.endpoints if key not in patched_model.endpoints]
        if bad or extra:
            print(f"self-check FAILED: {len(bad)} endpoints differ from the patched netlist, "
                  f"{len(extra)} endpoints have no counterpart", file=sys.stderr)
            for key in (bad + extra)[:10]:
                print("  " + describe(key, final_model), file=sys.stderr)
            return 1
        checked = len(patched_model.endpoints)

        with open(options.out, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        if options.netlist:
            clock_of = {}
            for register in patch["registers"]:
                like = release.instances[register["clock_like"]]
                like_cell = cells[like.master]
                new_cell = cells[next(item["master"] for item in patch["add"] if item["name"] == register["name"])]
                clock = next(like.pins[pin] for pin in like_cell.clock_pins if pin in like.pins)
                clock_of[register["name"]] = {pin: clock for pin in new_cell.clock_pins}
            bridges = scan_bridges(release, final_model, removed_registers)
            write_netlist(options.netlist, final, cells, patch, clock_of, bridges)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    finish = time.time()
    report(patch, release_model, patcher, checked, width, loaded - start, built - loaded, finish - start)
    return 0


def spoil_master(cells, master):
    cell = cells[master]
    for other in sorted(cells.values(), key=lambda item: item.name):
        if (other.kind == "comb" and other.name != master and other.inputs == cell.inputs
                and other.outputs == cell.outputs and other.functions != cell.functions):
            return other.name
    return None


def scan_bridges(release, model, removed_registers):
    """Join each removed register's scan input to the loads left on its outputs."""
    bridges = []
    for name in removed_registers:
        instance = release.instances[name]
        cell = model.cells[instance.master]
        scan_data = [instance.pins[pin] for pin in cell.scan_in if pin in instance.pins]
        if len(scan_data) != 1:
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and model.loads.get(net):
                bridges.append((net, scan_data[0]))
    return bridges


def describe(key, model):
    entry = model.endpoints.get(key)
    if entry is None:
        return " ".join(map(str, key))
    name, cell, role, _ = entry
    if cell is not None and cell.kind == "ff":
        role = f"{role_pin(cell, role)[0]} ({role})"
    return f"{name}.{role}"


def report(patch, release_model, patcher, checked, width, load_time, build_time, total):
    summary = patch["summary"]
    netlist = release_model.netlist
    cells = release_model.cells
    scan_flops = sum(1 for instance in netlist.instances.values() if cells[instance.master].scan_pins)
    scan_out_gates = set()
    for name, pin in release_model.excluded:
        driver = release_model.driver.get(netlist.instances[name].pins[pin])
        if driver is not None:
            scan_out_gates.add(driver[0])
    delay_cells = [name for name in patcher.scan_cells if cells[netlist.instances[name].master].name.startswith("sg13g2_dlygate")]
    tester_roots = []
    for port in netlist.inputs:
        if port.split("[")[0] not in SCAN_ENABLE_PORTS:
            tester_roots += port_pad_output(release_model, port)
    _, behind_pads = buffer_tree(release_model, tester_roots)
    pad_delays = [name for name in behind_pads if cells[netlist.instances[name].master].name.startswith("sg13g2_dlygate")]
    print(f"endpoints changed {summary['endpoints_changed']}, cells added {summary['cells_added']}, "
          f"registers added {summary['registers_added']}, new nets {summary['nets_new']}, "
          f"reconnects {len(patch['reconnect'])}, cells removed {summary['cells_removed']}, "
          f"registers removed {summary['registers_removed']}")
    print(f"self-check passed on {checked} endpoints with {width} fresh patterns")
    print("not compared: scan data and scan enable pins of "
          f"{scan_flops} scan flops (functional next state taken with SCE at 0)")
    print(f"not compared: {len(release_model.excluded)} scan output pad inputs, driven by "
          f"{len(scan_out_gates)} gates of test_mode and the chain ends")
    print(f"not matched unless no functional net is equal: {len(patcher.scan_nets)} nets of the scan enable tree "
          f"({len(patcher.scan_cells)} buffers and delay cells, {len(delay_cells)} of them delay cells)")
    print(f"never matched: {len(patcher.clock)} clock nets; {len(pad_delays)} delay cells behind input pads are "
          "read as buffers")
    print(f"behind new logic: {len(patcher.verified)} matches confirmed on {patcher.deep_width} patterns, "
          f"{len(patcher.tainted)} nets without a confirmed match")
    print(f"time {total:.1f} s (reading {load_time:.1f} s, signatures and patch {build_time:.1f} s)")


if __name__ == "__main__":
    sys.exit(main())
