#!/usr/bin/env python3
"""Count the flops of each stagger group in a netlist and check that the
groups can give eight scan chains within 5 %."""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
]
CHAINS = 8
GROUPS = 4
BALANCE = 1.05


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop_clock = None
        self.latch_data = None
        self.gate_clock = None
        self.scan_in = None
        self.inverted_outputs = set()


LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_groups(text):
    tokens = LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " "))
    position = 0

    def body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                items.append((name, " ".join(value).strip('"'), None))
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, body()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
        return items

    return body()


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            groups = liberty_groups(handle.read())
        for library in groups:
            for name, arguments, children in library[2] or []:
                if name == "cell" and children is not None:
                    cells[arguments[0]] = liberty_cell(arguments[0], children)
    return cells


def attributes(children):
    return {name: value for name, value, nested in children if nested is None and isinstance(value, str)}


def liberty_cell(name, children):
    cell = Cell(name)
    state = []
    for kind, arguments, nested in children:
        if nested is None:
            continue
        values = attributes(nested)
        if kind == "pin":
            pin = arguments[0]
            direction = values.get("direction")
            if direction == "input":
                cell.inputs.append(pin)
            elif direction in ("output", "inout"):
                cell.outputs.append(pin)
            if "function" in values:
                cell.functions[pin] = values["function"].replace(" ", "")
            if values.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = pin
        elif kind == "ff":
            cell.flop_clock = values.get("clocked_on", "").lstrip("!") or None
            state = arguments
        elif kind == "latch":
            cell.latch_data = values.get("data_in")
        elif kind == "test_cell":
            for test_kind, test_arguments, test_nested in nested:
                if test_kind == "pin" and test_nested is not None:
                    signal = attributes(test_nested).get("signal_type")
                    if signal == "test_scan_in":
                        cell.scan_in = test_arguments[0]
                    elif signal == "test_scan_out_inverted":
                        cell.inverted_outputs.add(test_arguments[0])
    for pin in cell.outputs:
        function = cell.functions.get(pin, "")
        if len(state) == 2 and function in (state[1], "!" + state[0]):
            cell.inverted_outputs.add(pin)
    return cell


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, word, number, symbol in VERILOG_TOKEN.findall(text):
            tokens.append(escaped or word or number or symbol)
        self.tokens = tokens
        self.position = 0
        self.parse(top)
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r} but found {token!r} at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bits(self):
        if self.peek() == "{":
            self.take()
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        token = self.take()
        if token in (")", ","):
            self.position -= 1
            return []
        if token[0].isdigit() or token[0] == "'":
            return [token]
        if self.peek() == "[":
            self.take()
            high = self.take()
            if self.peek() == ":":
                self.take()
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{token}[{index}]" for index in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return [token]

    def parse(self, top):
        found = False
        while self.position < len(self.tokens):
            if self.take() != "module":
                continue
            name = self.take()
            if name != top:
                while self.take() != "endmodule":
                    pass
                continue
            found = True
            self.skip_statement()
            while self.peek() != "endmodule":
                self.statement()
            break
        if not found:
            raise SyntaxError(f"no module {top}")
        for net, driver in list(self.drivers.items()):
            root = self.find(net)
            if root != net:
                self.drivers.setdefault(root, driver)

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = None
            if self.peek() == "[":
                self.take()
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                width = (high, low)
            while True:
                name = self.take()
                if keyword in ("input", "output", "inout"):
                    if width is None:
                        names = [name]
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        names = [f"{name}[{index}]" for index in range(width[0], width[1] - step, -step)]
                    for bit in names:
                        self.ports[bit] = keyword
                        if keyword == "input":
                            self.drivers[bit] = (None, bit)
                if self.take() == ";":
                    return
        if keyword == "assign":
            left = self.bits()
            self.take("=")
            right = self.bits()
            self.take(";")
            for target, source in zip(left, right):
                self.union(target, source)
            return
        cell, name = keyword, self.take()
        if name == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
            name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.bits()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def connect(self, cells):
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0][0].isdigit() or bits[0][0] == "'":
                    continue
                if cell is not None and pin in cell.outputs:
                    self.drivers[self.find(bits[0])] = (name, pin)

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tcl_setting(name):
    with open(os.path.join(PROJECT, "flow", "settings.tcl")) as handle:
        match = re.search(r"^set\s+" + name + r"\s+(\{[^}]*\}|\S+)", handle.read(), re.M)
    if match is None:
        raise KeyError(f"{name} is not set in flow/settings.tcl")
    return match.group(1).strip("{}").split()


class Design:
    def __init__(self, netlist_path, liberty=LIBERTY, top=None):
        if top is None:
            with open(os.path.join(PROJECT, "design.json")) as handle:
                top = json.load(handle)["top"]
        self.top = top
        self.cells = read_liberty(liberty)
        self.netlist = Netlist(netlist_path, top)
        self.netlist.connect(self.cells)
        self.exclude = tcl_setting("scan_exclude_patterns")
        gate_pattern = tcl_setting("stagger_gate_pattern")[0]
        self.group_gates = sorted(
            (name for name in self.netlist.instances
             if self.cell(name) is not None and self.cell(name).gate_clock and fnmatch.fnmatchcase(name, gate_pattern)),
            key=natural_key)
        self.net_groups = {}

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def is_repeater(self, instance):
        cell = self.cell(instance)
        return (cell is not None and cell.flop_clock is None and cell.latch_data is None
                and len(cell.inputs) == 1 and len(cell.outputs) == 1)

    def inverts(self, instance):
        cell = self.cell(instance)
        return cell.functions.get(cell.outputs[0], "").lstrip("(").startswith("!")

    def flops(self):
        return [name for name in self.netlist.instances
                if self.cell(name) is not None and self.cell(name).flop_clock is not None
                and not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.exclude)]

    # the test input (A1) of a clock mux is followed, because test_mode selects it
    def clock_group(self, net):
        if net in self.net_groups:
            return self.net_groups[net]
        group = None
        driver = self.netlist.drivers.get(net)
        if driver is not None and driver[0] is not None:
            instance = driver[0]
            cell = self.cell(instance)
            if instance in self.group_gates:
                group = self.group_gates.index(instance)
            elif cell is not None and cell.gate_clock:
                group = self.clock_group(self.netlist.net(instance, cell.gate_clock))
            elif cell is not None and {"A0", "A1", "S"} <= set(cell.inputs):
                group = self.clock_group(self.netlist.net(instance, "A1"))
            elif self.is_repeater(instance):
                group = self.clock_group(self.netlist.net(instance, cell.inputs[0]))
        self.net_groups[net] = group
        return group

    def flop_group(self, instance):
        return self.clock_group(self.netlist.net(instance, self.cell(instance).flop_clock))


def unit_of(name, depth):
    parts = name.split(".")
    if parts[0] == "u_core":
        parts = parts[1:]
    unit = []
    for part in parts[:-1]:
        if len(unit) == depth or not part.startswith(("u_", "g_")):
            break
        unit.append(part)
    return ".".join(unit) or "(top)"


def chain_lengths(group_sizes):
    lengths = []
    for size in group_sizes:
        lengths += [size // 2, size - size // 2]
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist, before or after the scan swap")
    parser.add_argument("--liberty", action="append", help="liberty files for the cells (default: the kit's slow corner)")
    parser.add_argument("--depth", type=int, default=2, help="instance levels of the per-unit counts")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.liberty or LIBERTY)
    failures = []
    if len(design.group_gates) != GROUPS:
        failures.append(f"{len(design.group_gates)} group gates found, not {GROUPS}")

    # spare flops wait with their clock on a tie cell and belong to no group until a fix clocks them
    members = defaultdict(list)
    lost = []
    spares = 0
    for flop in design.flops():
        group = design.flop_group(flop)
        if group is None and flop.startswith("spare_"):
            driver = design.netlist.drivers.get(design.netlist.net(flop, design.cell(flop).flop_clock))
            if driver and driver[0] and design.netlist.instances[driver[0]][0].startswith("sg13g2_tie"):
                spares += 1
                continue
        if group is None:
            lost.append(flop)
        else:
            members[group].append(flop)
    if lost:
        failures.append(f"{len(lost)} flops reach no group gate, for example {lost[0]}")
    if spares:
        print(f"{spares} spare flops with a tied clock, in no group")

    total = sum(len(flops) for flops in members.values())
    sizes = [len(members[group]) for group in range(GROUPS)]
    print(f"{total} flops, {total / GROUPS:.0f} a group when balanced")
    print(f"{'group':<6} {'gate':<45} {'flops':>6} {'share':>6}  chains")
    for group in range(GROUPS):
        gate = design.group_gates[group] if group < len(design.group_gates) else "-"
        share = 100.0 * sizes[group] / total if total else 0.0
        halves = chain_lengths([sizes[group]])
        print(f"{group:<6} {gate:<45} {sizes[group]:>6} {share:>5.1f}%  {halves[0]} {halves[1]}")

    print()
    print(f"{'group':<6} {'unit':<40} {'flops':>6}")
    for group in range(GROUPS):
        units = defaultdict(int)
        for flop in members[group]:
            units[unit_of(flop, arguments.depth)] += 1
        for unit in sorted(units, key=natural_key):
            print(f"{group:<6} {unit:<40} {units[unit]:>6}")
    print()

    lengths = chain_lengths(sizes)
    shortest, longest = min(lengths), max(lengths)
    if shortest == 0 or longest > BALANCE * shortest:
        spread = f"{100.0 * (longest - shortest) / shortest:.1f} %" if shortest else "unbounded"
        failures.append(f"chains would run from {shortest} to {longest} flops, {spread} apart, over the 5 % limit")
    else:
        print(f"chains would run from {shortest} to {longest} flops, "
              f"{100.0 * (longest - shortest) / shortest:.1f} % apart")

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan groups: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
