"""Writes a logic change onto the routed layout's own netlist, as the fan-in
cones of the changed endpoints copied from a new synthesis.

usage: eco_cones.py --layout FINAL.v --def FINAL.def --new SYNTH.v --out DIR
       eco_cones.py --layout PATCHED.v --new SYNTH.v --compare

The first form writes DIR/change.tcl (an odb script that adds the cells and
nets and reconnects the changed endpoints), DIR/change.tsv (the change list)
and DIR/summary.txt; all three are generated and say so. The second form
compares a patched layout netlist with the synthesis at every register,
clock gate enable, macro input and output port, and exits 1 on any
difference. Liberty and LEF files come from --liberty and --lef, or from
LAYOUT_LIBS and LAYOUT_LEFS in the environment.
"""

import argparse
import collections
import gzip
import hashlib
import math
import os
import re
import sys
import threading
import time

NEW_PREFIX = "eco14_"
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
TIE_CELLS = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
TWO_INPUT_CELLS = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "nand": "NAND2x1_ASAP7_75t_R",
                   "nor": "NOR2x1_ASAP7_75t_R", "xor": "XOR2x2_ASAP7_75t_R", "xnor": "XNOR2x2_ASAP7_75t_R"}

# Before a gate is copied, a single new two-input gate on existing nets is
# looked for among the endpoint's old fan-in this many levels deep.
POOL_LEVELS = 8
POOL_SIZE = 600
PAIR_CHECKS = 20000

# An endpoint whose new function equals its old net wherever one source
# holds a value keeps the old net behind a select on that source, and only
# the other cofactor is built. At most this many such sources are tried.
LITERALS = 6
SELECT_CELL = "AO22x1_ASAP7_75t_R"

# the second try at the changed cones multiplies the budget of a gate
RETRY_FACTOR = 50

# Biased phases let wide AND and OR terms take both values. The word width
# of each phase is --bits.
PHASES = ("even", "low", "high")

# A net whose BDD grew too large is matched by simulation alone, and only
# when both of its values are common in the even phase.
COMMON_VALUE_SHARE = 1 / 256

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class ChangeError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.kind = "logic"
        self.state = None
        self.gate_pins = {}
        self.evaluate = None

    def input_pins(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def output_pins(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        pin = None
        type_name = None
        with open_text(path) as text:
            for line in text:
                opened = GROUP_OPEN.match(line)
                if opened:
                    group, argument = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = {"name": argument}
                        cell.pins.setdefault(argument, None)
                    elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                        names = [name.strip() for name in argument.split(",")]
                        cell.state = {"kind": group, "variables": names}
                    elif group == "statetable" and cell is not None:
                        cell.kind = "gate"
                    elif group == "type" and len(stack) == 2:
                        type_name = argument
                        types[type_name] = {}
                    closing = line.count("}") - line.count("{") + 1
                else:
                    closing = line.count("}") - line.count("{")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                        depth = len(stack)
                        if stack[-1] in ("pin", "bus") and depth == 3 and pin is not None:
                            if key == "direction":
                                cell.pins[pin["name"]] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin["name"]] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(pin["name"])
                            elif key == "bus_type":
                                cell.buses[pin["name"]] = value
                            elif key.startswith("clock_gate_") and value == "true":
                                cell.gate_pins[key] = pin["name"]
                        elif stack[-1] in ("ff", "latch") and depth == 3 and cell.state is not None:
                            cell.state[key] = value
                        elif stack[-1] == "cell" and depth == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "gate"
                        elif stack[-1] == "type" and depth == 2:
                            types[type_name][key] = value
                while closing > 0 and stack:
                    group = stack.pop()
                    if group == "cell" and len(stack) == 1:
                        finish_cell(cell, types)
                        cell = None
                    elif group in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    closing -= 1
    return cells


def finish_cell(cell, types):
    for bus, type_name in cell.buses.items():
        bus_type = types.get(type_name)
        if bus_type is None:
            raise ChangeError(f"{cell.name}: bus {bus} has unknown type {type_name}")
        cell.buses[bus] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
    if cell.kind == "gate":
        return
    if cell.state is not None:
        cell.kind = cell.state["kind"]
        if cell.kind == "ff":
            for pin in re.findall(r"\w+", cell.state.get("clocked_on", "")):
                cell.clock_pins.add(pin)
        else:
            for pin in re.findall(r"\w+", cell.state.get("enable", "")):
                cell.clock_pins.add(pin)
        if "clear" in cell.state or "preset" in cell.state:
            cell.kind = "unsupported"
        return
    outputs = cell.output_pins()
    if outputs and all(pin in cell.functions for pin in outputs):
        cell.kind = "logic"
    elif outputs:
        cell.kind = "box"
    else:
        cell.kind = "physical"


# Boolean functions of the Liberty, compiled to Python. They work on random
# words (M all ones, Z zero) and on BDDs alike, so !x is written x ^ M.

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text, pins):
    tokens = [(name or None, mark or None) for name, mark in FUNCTION_TOKEN.findall(text) if name or mark.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, mark = take()
        if mark in ("!", "~"):
            return f"(M ^ {primary()})"
        if mark == "(":
            inner = alternatives()
            if take()[1] != ")":
                raise ChangeError(f"unbalanced function {text!r}")
            return postfix(inner)
        if name == "0":
            return "Z"
        if name == "1":
            return "M"
        if name in pins:
            return postfix(f"v[{pins.index(name)}]")
        raise ChangeError(f"unknown name {name or mark!r} in function {text!r}")

    def postfix(value):
        while peek()[1] == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        terms = [primary()]
        while True:
            name, mark = peek()
            if mark in ("*", "&"):
                take()
                terms.append(primary())
            elif name is not None or mark in ("!", "~", "("):
                terms.append(primary())
            else:
                break
        return " & ".join(terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek()[1] == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def alternatives():
        terms = [exclusive()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    expression = alternatives()
    if position != len(tokens):
        raise ChangeError(f"trailing text in function {text!r}")
    return expression


def prepare_cell(cell):
    if cell.evaluate is not None:
        return
    if cell.kind == "logic":
        inputs = cell.input_pins()
        outputs = cell.output_pins()
        body = ", ".join(compile_function(cell.functions[pin], inputs) for pin in outputs)
        cell.evaluate = (inputs, outputs, eval(f"lambda v, M, Z: ({body},)"))
    elif cell.kind in ("ff", "latch"):
        variables = cell.state["variables"]
        inputs = cell.input_pins()
        outputs = [pin for pin in cell.output_pins() if pin in cell.functions]
        body = ", ".join(compile_function(cell.functions[pin], variables) for pin in outputs)
        output_function = eval(f"lambda v, M, Z: ({body},)")
        next_text = cell.state.get("next_state") or cell.state.get("data_in")
        next_function = eval(f"lambda v, M, Z: {compile_function(next_text, inputs)}")
        # the register's value is its data input; the state variable may hold
        # the complement of it
        data = "D" if "D" in inputs else None
        polarity = None
        if data is not None:
            values = {}
            for bit in (0, 1):
                pins = [bit if pin == data else 0 for pin in inputs]
                values[bit] = next_function(pins, 1, 0)
            if values == {0: 0, 1: 1}:
                polarity = 0
            elif values == {0: 1, 1: 0}:
                polarity = 1
        if polarity is None:
            raise ChangeError(f"{cell.name}: no plain data input in {next_text!r}")
        cell.evaluate = (inputs, outputs, output_function, next_function, polarity)


# netlists

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)",
    re.S)


def tokenize(path):
    with open(path) as text:
        source = text.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(source):
        escaped, name, number, mark = match.groups()
        if escaped:
            # the database's form of an escaped name keeps its brackets escaped
            tokens.append(("name", escaped[1:].replace("[", "\\[").replace("]", "\\]")))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        width_text, rest = text.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if any(digit in "xXzZ" for digit in digits):
            raise ChangeError(f"constant {text} is not a plain value")
        value = int(digits, base)
        width = int(width_text) if width_text else 32
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.net_index = {}
        self.net_names = []
        self.ports = {}
        self.port_bits = {}
        self.instances = []
        self.instance_index = {}
        self.physical = 0
        self.read(path)
        self.link()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def read(self, path):
        tokens = tokenize(path)
        position = 0
        ranges = {}

        def take(kind=None, value=None):
            nonlocal position
            if position >= len(tokens):
                raise ChangeError(f"{path}: unexpected end")
            token = tokens[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                raise ChangeError(f"{path}: expected {value or kind} at token {position}, found {token[1]!r}")
            position += 1
            return token[1]

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def bits_of(name):
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        def expression():
            if peek() == "{":
                take()
                bits = []
                while True:
                    bits += expression()
                    if peek() == ",":
                        take()
                        continue
                    take("mark", "}")
                    return bits
            kind, value = tokens[position]
            if kind == "number":
                take()
                return constant_bits(value)
            name = take("name")
            if peek() == "[":
                take()
                high = int(take("number"))
                low = high
                if peek() == ":":
                    take()
                    low = int(take("number"))
                take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return bits_of(name)

        take("name", "module")
        self.name = take("name")
        while take() != ";":
            pass
        while True:
            keyword = take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared = None
                if peek() == "[":
                    take()
                    high = int(take("number"))
                    take("mark", ":")
                    low = int(take("number"))
                    take("mark", "]")
                    declared = (high, low)
                while True:
                    name = take("name")
                    if declared:
                        ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        self.ports[name] = keyword
                    if peek() == ",":
                        take()
                        continue
                    take("mark", ";")
                    break
                continue
            if keyword == "assign":
                target = expression()
                take("mark", "=")
                value = expression()
                take("mark", ";")
                if len(target) != len(value):
                    raise ChangeError(f"{path}: assign of {len(value)} bits to {len(target)}")
                for bit_target, bit_value in zip(target, value):
                    self.add_instance(f"assign:{bit_target}", "assign", {"A": bit_value, "Y": bit_target})
                continue
            cell_name = keyword
            if peek() == "#":
                take()
                take("mark", "(")
                depth = 1
                while depth:
                    mark = take()
                    depth += (mark == "(") - (mark == ")")
            name = take("name")
            take("mark", "(")
            connections = {}
            cell = self.cells.get(cell_name)
            if cell is None:
                # fillers and taps have no pins and no Liberty
                if peek() == ")":
                    take()
                    take("mark", ";")
                    self.physical += 1
                    continue
                raise ChangeError(f"{path}: cell {cell_name} of {name} is in no Liberty file")
            while peek() != ")":
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                bits = [] if peek() == ")" else expression()
                take("mark", ")")
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    step = -1 if high >= low else 1
                    pins = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                    if bits and len(bits) != len(pins):
                        raise ChangeError(f"{path}: {name}/{pin} has {len(bits)} bits, not {len(pins)}")
                    connections.update(zip(pins, bits))
                elif bits:
                    if len(bits) != 1:
                        raise ChangeError(f"{path}: {name}/{pin} has {len(bits)} bits")
                    connections[pin] = bits[0]
                if peek() == ",":
                    take()
            take("mark", ")")
            take("mark", ";")
            self.add_instance(name, cell_name, connections)
        for port in self.ports:
            self.port_bits[port] = bits_of(port)

    def add_instance(self, name, cell_name, connections):
        if name in self.instance_index:
            raise ChangeError(f"{self.path}: instance {name} twice")
        self.instance_index[name] = len(self.instances)
        self.instances.append([name, cell_name, {pin: self.net(net) for pin, net in connections.items()}])

    def link(self):
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.input_ports = {}
        self.output_ports = {}
        for port, direction in self.ports.items():
            for bit in self.port_bits[port]:
                net = self.net(bit)
                if direction == "input":
                    self.input_ports[bit] = net
                elif direction == "output":
                    self.output_ports[bit] = net
        count = len(self.net_names)
        self.driver += [None] * (count - len(self.driver))
        self.loads += [[] for _ in range(count - len(self.loads))]
        for bit, net in self.input_ports.items():
            self.driver[net] = ("port", bit)
        for index, (name, cell_name, connections) in enumerate(self.instances):
            if cell_name == "assign":
                self.driver_of(connections["Y"], (index, "Y"))
                self.loads[connections["A"]].append((index, "A"))
                continue
            cell = self.cells[cell_name]
            if cell.kind == "unsupported":
                raise ChangeError(f"{name}: cell {cell_name} has a set or clear, which is not handled")
            for pin, net in connections.items():
                base = pin.split("[")[0] if pin.split("[")[0] in cell.buses else pin
                if base not in cell.pins:
                    raise ChangeError(f"{name}: cell {cell_name} has no pin {pin}")
                direction = cell.pins[base]
                if direction == "output":
                    self.driver_of(net, (index, pin))
                elif direction == "input":
                    self.loads[net].append((index, pin))
        for index, name in enumerate(self.net_names):
            if name.startswith("1'b"):
                self.driver[index] = ("constant", int(name[3]))

    def driver_of(self, net, source):
        if self.driver[net] is not None:
            raise ChangeError(f"{self.path}: net {self.net_names[net]} has two drivers")
        self.driver[net] = source

    def cell_of(self, index):
        return self.cells.get(self.instances[index][1])


def register_name(instance_name):
    return REGISTER_SUFFIX.sub("", plain(instance_name))


# sources, endpoints and the nets that carry no logic

class Design:
    def __init__(self, netlist, constants, scan_ports):
        self.netlist = netlist
        self.constants = constants
        self.scan_ports = scan_ports
        self.registers = {}
        self.endpoints = {}
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            if cell_name == "assign":
                continue
            cell = netlist.cells[cell_name]
            prepare_cell(cell)
            if cell.kind == "ff":
                key = register_name(name)
                if key in self.registers:
                    raise ChangeError(f"{netlist.path}: register {key} twice")
                self.registers[key] = index
                self.endpoints["register " + key] = ("register", index)
            elif cell.kind == "gate":
                self.endpoints["gate " + plain(name)] = ("pin", index, cell.gate_pins["clock_gate_enable_pin"])
            elif cell.kind == "box":
                for pin in sorted(connections):
                    base = pin.split("[")[0]
                    if cell.pins.get(base) == "input" and base not in cell.clock_pins:
                        self.endpoints[f"macro {plain(name)}/{pin}"] = ("pin", index, pin)
        for bit, net in netlist.output_ports.items():
            if not self.is_scan_port(bit):
                self.endpoints["port " + bit] = ("net", net)
        self.find_clock_nets()
        self.find_scan_nets()

    def is_scan_port(self, bit):
        return any(re.fullmatch(pattern, bit.split("[")[0]) for pattern in self.scan_ports)

    def find_clock_nets(self):
        netlist = self.netlist
        self.clock_nets = set()
        stack = []
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            if cell_name == "assign":
                continue
            cell = netlist.cells[cell_name]
            pins = set(cell.clock_pins)
            if cell.kind == "gate":
                pins.add(cell.gate_pins["clock_gate_clock_pin"])
            for pin in pins:
                if pin in connections:
                    stack.append(connections[pin])
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = netlist.driver[net]
            if driver is None or driver[0] in ("port", "constant"):
                continue
            index, pin = driver
            cell_name = netlist.instances[index][1]
            connections = netlist.instances[index][2]
            if cell_name == "assign":
                stack.append(connections["A"])
                continue
            cell = netlist.cells[cell_name]
            if cell.kind == "gate":
                clock_pin = cell.gate_pins["clock_gate_clock_pin"]
                if clock_pin in connections:
                    stack.append(connections[clock_pin])
            elif cell.kind == "logic" and len(cell.input_pins()) == 1:
                stack.append(connections[cell.input_pins()[0]])

    def find_scan_nets(self):
        # scan enable trees, scan inputs and lockup latches: never logic
        netlist = self.netlist
        self.scan_nets = set()
        stack = [net for bit, net in netlist.input_ports.items() if self.is_scan_port(bit)]
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            if cell_name != "assign" and netlist.cells[cell_name].kind == "latch":
                stack += [net for pin, net in connections.items() if netlist.cells[cell_name].pins.get(pin) == "output"]
        while stack:
            net = stack.pop()
            if net in self.scan_nets:
                continue
            self.scan_nets.add(net)
            for index, pin in netlist.loads[net]:
                cell_name = netlist.instances[index][1]
                if cell_name != "assign" and netlist.cells[cell_name].kind != "logic":
                    continue
                for out_pin, out_net in netlist.instances[index][2].items():
                    if cell_name == "assign" and out_pin == "Y" or \
                            cell_name != "assign" and netlist.cells[cell_name].pins.get(out_pin) == "output":
                        stack.append(out_net)

    # Every source is named the same way in both netlists: a port bit, a
    # register by its name without the synthesis suffix, a macro or latch
    # output by instance and pin.
    def source_key(self, net):
        driver = self.netlist.driver[net]
        if driver is None:
            return ("undriven", self.netlist.path, self.netlist.net_names[net])
        if driver[0] == "constant":
            return ("constant", driver[1])
        if driver[0] == "port":
            bit = driver[1]
            if bit in self.constants:
                return ("constant", self.constants[bit])
            return ("port", bit)
        index, pin = driver
        name, cell_name, connections = self.netlist.instances[index]
        if cell_name == "assign":
            return None
        cell = self.netlist.cells[cell_name]
        if cell.kind == "logic":
            return None
        if cell.kind == "ff":
            return ("register", register_name(name))
        if cell.kind == "gate":
            return ("clock", plain(name))
        return ("box", f"{plain(name)}/{pin}")


class Words:
    """Random words per source name, equal in both netlists."""

    def __init__(self, bits, seed):
        self.bits = bits
        self.seed = seed
        self.mask = (1 << (bits * len(PHASES))) - 1
        self.one = self.mask
        self.zero = 0
        self.cache = {}

    def start_gate(self):
        pass

    def word(self, name, draw):
        text = f"{self.seed}:{name}:{draw}".encode()
        return int.from_bytes(hashlib.shake_256(text).digest(self.bits // 8), "little")

    def value(self, key):
        value = self.cache.get(key)
        if value is None:
            name = repr(key)
            value = 0
            for phase_index, phase in enumerate(PHASES):
                if phase == "even":
                    word = self.word(name, phase)
                else:
                    word = self.word(name, phase + "0")
                    for draw in range(1, 4):
                        other = self.word(name, phase + str(draw))
                        word = word & other if phase == "low" else word | other
                value |= word << (phase_index * self.bits)
            self.cache[key] = value
        return value


class TooLarge(Exception):
    pass


class Function:
    __slots__ = ("manager", "node")

    def __init__(self, manager, node):
        self.manager = manager
        self.node = node

    def __and__(self, other):
        return Function(self.manager, self.manager.apply(0, self.node, other.node))

    def __or__(self, other):
        return Function(self.manager, self.manager.apply(1, self.node, other.node))

    def __xor__(self, other):
        return Function(self.manager, self.manager.apply(2, self.node, other.node))

    def __eq__(self, other):
        return isinstance(other, Function) and other.node == self.node

    def __hash__(self):
        return self.node


class Bdd:
    """Reduced ordered BDDs of both netlists in one table, so that equal
    functions are the same node. A gate whose result needs more new nodes
    than its budget is left unknown (None), and so is all that it feeds."""

    def __init__(self, order, gate_budget, node_limit):
        self.level = {key: position for position, key in enumerate(order)}
        self.variable = [sys.maxsize, sys.maxsize]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.sources = {}
        self.gate_budget = gate_budget
        self.node_limit = node_limit
        self.left = gate_budget
        self.one = Function(self, 1)
        self.zero = Function(self, 0)

    def start_gate(self):
        self.left = self.gate_budget
        if len(self.cache) > 4000000:
            self.cache.clear()

    def value(self, key):
        node = self.sources.get(key)
        if node is None:
            level = self.level.setdefault(key, len(self.level))
            self.left = 1
            node = self.make(level, 0, 1)
            self.sources[key] = node
        return Function(self, node)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            self.left -= 1
            if self.left < 0 or len(self.variable) >= self.node_limit:
                raise TooLarge
            node = len(self.variable)
            self.variable.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = node
        return node

    # operation 0 is and, 1 or, 2 exclusive or
    def apply(self, operation, first, second):
        if first > second:
            first, second = second, first
        if first < 2:
            if operation == 0:
                return 0 if first == 0 else second
            if operation == 1:
                return second if first == 0 else 1
            if first == 0:
                return second
            if second < 2:
                return first ^ second
        if first == second:
            return 0 if operation == 2 else first
        key = (operation, first, second)
        result = self.cache.get(key)
        if result is not None:
            return result
        variable = self.variable
        level = min(variable[first], variable[second])
        first_low, first_high = (self.low[first], self.high[first]) if variable[first] == level else (first, first)
        second_low, second_high = (self.low[second], self.high[second]) if variable[second] == level else (second, second)
        result = self.make(level, self.apply(operation, first_low, second_low),
                           self.apply(operation, first_high, second_high))
        self.cache[key] = result
        return result


def restrict(function, level, value):
    """The cofactor of a function with one variable held at a value."""
    manager = function.manager

    def walk(node):
        if manager.variable[node] > level:
            return node
        if manager.variable[node] == level:
            return manager.high[node] if value else manager.low[node]
        key = (3, node, level, value)
        result = manager.cache.get(key)
        if result is None:
            result = manager.make(manager.variable[node], walk(manager.low[node]), walk(manager.high[node]))
            manager.cache[key] = result
        return result

    return Function(manager, walk(function.node))


def support_levels(function, limit):
    manager = function.manager
    levels = set()
    seen = set()
    stack = [function.node]
    while stack:
        node = stack.pop()
        if node < 2 or node in seen:
            continue
        seen.add(node)
        if len(seen) > limit:
            return None
        levels.add(manager.variable[node])
        stack += [manager.low[node], manager.high[node]]
    return levels


def variable_order(design):
    """Sources in the order a depth-first walk from the endpoints meets
    them, which keeps the operand bits of adders and compares together."""
    netlist = design.netlist
    order = []
    seen = set()
    for name in sorted(design.endpoints):
        stack = list(reversed(endpoint_inputs(design, design.endpoints[name])))
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = design.source_key(net)
            if key is not None:
                if key[0] != "constant":
                    order.append(key)
                continue
            index = netlist.driver[net][0]
            name_, cell_name, connections = netlist.instances[index]
            pins = ["A"] if cell_name == "assign" else netlist.cell_of(index).input_pins()
            stack.extend(connections[pin] for pin in reversed(pins) if pin in connections)
    return order


def simulate(design, targets, domain, values=None):
    """Values of the target nets and of every net in their fan-in cones, as
    random words or BDDs; a BDD that grew too large is None. Given earlier
    values, the nets left None among them are tried again."""
    netlist = design.netlist
    one = domain.one
    zero = domain.zero
    retry = values is not None
    values = {} if values is None else values
    settled = set()

    def ready(net):
        return net in values and (values[net] is not None or not retry or net in settled)

    stack = list(targets)
    while stack:
        net = stack[-1]
        if ready(net):
            stack.pop()
            continue
        settled.add(net)
        key = design.source_key(net)
        if key is not None:
            stack.pop()
            if key[0] == "register":
                index = netlist.driver[net][0]
                cell = netlist.cell_of(index)
                inputs, outputs, output_function, next_function, polarity = cell.evaluate
                state = domain.value(key)
                domain.start_gate()
                if polarity:
                    state = state ^ one
                results = output_function([state, state ^ one], one, zero)
                for out_pin, result in zip(outputs, results):
                    out_net = netlist.instances[index][2].get(out_pin)
                    if out_net is not None:
                        values[out_net] = result
                        settled.add(out_net)
                if net not in values:
                    raise ChangeError(f"{netlist.net_names[net]}: no function on its register pin")
            elif key[0] == "constant":
                values[net] = one if key[1] else zero
            else:
                values[net] = domain.value(key)
            continue
        index, pin = netlist.driver[net]
        name, cell_name, connections = netlist.instances[index]
        if cell_name == "assign":
            inputs, outputs, function = ["A"], ["Y"], lambda v, M, Z: (v[0],)
        else:
            inputs, outputs, function = netlist.cells[cell_name].evaluate
        missing = [connections[pin] for pin in inputs if pin in connections and not ready(connections[pin])]
        if missing:
            settled.discard(net)
            stack.extend(missing)
            continue
        stack.pop()
        operands = []
        for input_pin in inputs:
            if input_pin not in connections:
                raise ChangeError(f"{netlist.path}: {name}/{input_pin} is unconnected")
            operands.append(values[connections[input_pin]])
        results = [None] * len(outputs)
        if None not in operands:
            domain.start_gate()
            try:
                results = function(operands, one, zero)
            except TooLarge:
                pass
        for out_pin, result in zip(outputs, results):
            if out_pin in connections:
                values[connections[out_pin]] = result
                settled.add(connections[out_pin])
    return values


def endpoint_value(design, endpoint, values, domain):
    netlist = design.netlist
    if endpoint[0] == "net":
        return values[endpoint[1]]
    index = endpoint[1]
    connections = netlist.instances[index][2]
    if endpoint[0] == "pin":
        net = connections.get(endpoint[2])
        if net is None:
            raise ChangeError(f"{netlist.instances[index][0]}/{endpoint[2]} is unconnected")
        return values[net]
    cell = netlist.cell_of(index)
    inputs, outputs, output_function, next_function, polarity = cell.evaluate
    operands = []
    for pin in inputs:
        if pin in ("SE", "SI") or pin in cell.clock_pins:
            operands.append(domain.zero)
        elif pin in connections:
            operands.append(values[connections[pin]])
        else:
            raise ChangeError(f"{netlist.instances[index][0]}/{pin} is unconnected")
    if None in operands:
        return None
    domain.start_gate()
    try:
        result = next_function(operands, domain.one, domain.zero)
        return result ^ domain.one if polarity else result
    except TooLarge:
        return None


def endpoint_net(design, endpoint):
    """The net that feeds an endpoint, as its data input."""
    netlist = design.netlist
    if endpoint[0] == "net":
        return endpoint[1]
    connections = netlist.instances[endpoint[1]][2]
    pin = endpoint[2] if endpoint[0] == "pin" else "D"
    if pin not in connections:
        raise ChangeError(f"{netlist.instances[endpoint[1]][0]}/{pin} is unconnected")
    return connections[pin]


def endpoint_inputs(design, endpoint):
    if endpoint[0] != "register":
        return [endpoint_net(design, endpoint)]
    connections = design.netlist.instances[endpoint[1]][2]
    cell = design.netlist.cell_of(endpoint[1])
    return [connections[pin] for pin in cell.input_pins()
            if pin in connections and pin not in cell.clock_pins and pin not in ("SE", "SI")]


def evaluate(design, domain, every_net=False):
    """Values of the nets and the endpoints of a netlist in one domain; with
    every_net, also of nets that reach no endpoint."""
    targets = [net for endpoint in design.endpoints.values() for net in endpoint_inputs(design, endpoint)]
    if every_net:
        targets += [net for net in range(len(design.netlist.net_names))
                    if design.netlist.driver[net] is not None and net not in design.clock_nets]
    values = simulate(design, targets, domain)
    endpoints = {name: endpoint_value(design, endpoint, values, domain)
                 for name, endpoint in design.endpoints.items()}
    return values, endpoints


def differing_endpoints(new_words, layout_words, new_bdds, layout_bdds):
    """Endpoints of both netlists that differ: by BDD where both are known,
    else by simulation. Also returns how many were decided by BDD."""
    differ = []
    exact = 0
    for name, value in new_words.items():
        if name not in layout_words:
            continue
        new_bdd = new_bdds.get(name)
        layout_bdd = layout_bdds.get(name)
        if new_bdd is not None and layout_bdd is not None:
            exact += 1
            if new_bdd != layout_bdd:
                differ.append(name)
        elif value != layout_words[name]:
            differ.append(name)
    return sorted(differ), exact


# supports

def support(design, net, limit):
    netlist = design.netlist
    seen = set()
    sources = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.source_key(net)
        if key is not None:
            if key[0] != "constant":
                sources.add(key)
                if len(sources) > limit:
                    return None
            continue
        index, pin = netlist.driver[net]
        stack.extend(netlist.instances[index][2][input_pin]
                     for input_pin in (["A"] if netlist.instances[index][1] == "assign"
                                       else netlist.cell_of(index).input_pins())
                     if input_pin in netlist.instances[index][2])
    return sources


# placement

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def_places(path, sizes):
    places = {}
    pins = {}
    units = 1000.0
    section = None
    pin_name = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
            elif section == "pins":
                words = line.split()
                if len(words) >= 2 and words[0] == "-":
                    pin_name = words[1]
                match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, pins


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# the change

class Change:
    def __init__(self, new, layout, values, words, bdds, places, pins, tie_reach):
        self.new = new
        self.layout = layout
        self.new_words, self.layout_words, self.new_bdds, self.layout_bdds = values
        self.words = words
        self.bdds = bdds
        self.places = places
        self.pins = pins
        self.tie_reach = tie_reach
        self.cells = []
        self.cell_of_copy = {}
        self.resolved = {}
        self.unmatched = set()
        self.inverters = {}
        self.ties = {}
        self.reconnections = []
        self.weak = []
        self.output_nets = set(layout.netlist.output_ports.values())
        self.resubstitute = True
        self.assumption = None
        self.pool = []
        self.new_functions = {}
        self.excluded = set()
        self.index_layout()

    def index_layout(self):
        layout = self.layout
        self.by_word = collections.defaultdict(list)
        self.by_bdd = collections.defaultdict(list)
        self.tie_nets = {0: [], 1: []}
        mask = self.words.mask
        for net, value in self.layout_words.items():
            if net in layout.clock_nets or net in layout.scan_nets:
                continue
            driver = layout.netlist.driver[net]
            if driver is None:
                continue
            if driver[0] != "port" and driver[0] != "constant":
                cell = layout.netlist.cell_of(driver[0])
                if cell is not None and cell.kind == "logic" and not cell.input_pins():
                    self.tie_nets[1 if value == mask else 0].append(net)
                    continue
            if value == 0 or value == mask:
                continue
            self.by_word[value].append(net)
            bdd = self.layout_bdds.get(net)
            if bdd is not None:
                self.by_bdd[bdd].append(net)

    def place_of_net(self, net):
        driver = self.layout.netlist.driver[net]
        if driver[0] == "port":
            return self.pins.get(driver[1])
        return self.places.get(self.layout.netlist.instances[driver[0]][0])

    # Port nets come last: each input port has its own buffer, and new
    # loads go on the buffer's output.
    def rank(self, net, anchor):
        netlist = self.layout.netlist
        place = self.place_of_net(net)
        is_port = netlist.net_names[net] in netlist.input_ports or net in self.output_nets
        return (is_port, distance(place, anchor) if place and anchor else 0.0, netlist.net_names[net])

    def nearest(self, nets, anchor):
        return min(nets, key=lambda net: self.rank(net, anchor))

    def usable(self, nets):
        return [net for net in nets if net not in self.excluded] if self.excluded else nets

    def common(self, value):
        bits = self.words.bits
        share = max(1, int(bits * COMMON_VALUE_SHARE))
        even = value & ((1 << bits) - 1)
        ones = bin(even).count("1")
        return ones >= share and bits - ones >= share

    def add_cell(self, master, connections, name=None, origin=None):
        name = name or f"{NEW_PREFIX}{len(self.cells)}"
        cell = {"name": name, "master": master, "connections": connections, "endpoints": set(),
                "origin": origin, "place": None, "own": set()}
        self.cells.append(cell)
        return cell

    def new_net(self, cell, pin):
        name = f"{cell['name']}_{pin}"
        cell["own"].add(name)
        return ("new", name)

    def tie(self, constant, anchor, endpoint):
        candidates = self.tie_nets[constant]
        if candidates:
            net = self.nearest(candidates, anchor)
            place = self.place_of_net(net)
            if place and anchor and distance(place, anchor) <= self.tie_reach:
                return ("layout", net)
        key = (constant, endpoint)
        if key not in self.ties:
            cell = self.add_cell(TIE_CELLS[constant], {})
            pin = "H" if constant else "L"
            net = self.new_net(cell, pin)
            cell["connections"][pin] = net
            self.ties[key] = net
        return self.ties[key]

    def inverter(self, layout_net):
        if layout_net not in self.inverters:
            cell = self.add_cell(INVERTER_CELL, {"A": ("layout", layout_net)})
            net = self.new_net(cell, "Y")
            cell["connections"]["Y"] = net
            self.inverters[layout_net] = net
        return self.inverters[layout_net]

    def match(self, net, anchor, endpoint):
        """An existing layout net (or a new inverter of one) for a net of the
        new synthesis, or a constant, or None when the walk must go on."""
        key = self.new.source_key(net)
        if key is not None and key[0] == "constant":
            return self.tie(key[1], anchor, endpoint)
        bdd = self.new_bdds.get(net)
        if self.assumption is not None and bdd is not None:
            # a net that matches as it is also serves under the assumption
            found = self.match_function(bdd, anchor, endpoint)
            if found is None:
                try:
                    self.bdds.start_gate()
                    found = self.match_function(restrict(bdd, *self.assumption), anchor, endpoint)
                except TooLarge:
                    found = None
            return found
        if bdd is not None:
            return self.match_function(bdd, anchor, endpoint)
        value = self.new_words[net]
        mask = self.words.mask
        if value == 0 or value == mask or not self.common(value):
            self.weak.append(self.new.netlist.net_names[net])
            return None
        found = self.usable(self.by_word.get(value, []))
        if found:
            return ("layout", self.nearest(found, anchor))
        found = self.usable(self.by_word.get(value ^ mask, []))
        if found:
            return self.inverter(self.nearest(found, anchor))
        return None

    def match_function(self, bdd, anchor, endpoint):
        if bdd == self.bdds.zero or bdd == self.bdds.one:
            return self.tie(1 if bdd == self.bdds.one else 0, anchor, endpoint)
        found = self.usable(self.by_bdd.get(bdd, []))
        if found:
            return ("layout", self.nearest(found, anchor))
        self.bdds.start_gate()
        try:
            complement = bdd ^ self.bdds.one
        except TooLarge:
            return None
        found = self.usable(self.by_bdd.get(complement, []))
        if found:
            return self.inverter(self.nearest(found, anchor))
        return None

    def start_pool(self, old_net):
        """Layout nets that a two-input gate may combine: the old fan-in of
        the endpoint, a few levels deep, and every layout net that the
        change already reads."""
        pool = []
        seen = set()
        level = [old_net] if old_net is not None else []
        netlist = self.layout.netlist
        for _ in range(POOL_LEVELS):
            following = []
            for net in level:
                if net in seen:
                    continue
                seen.add(net)
                if self.layout_bdds.get(net) is not None and net not in self.layout.clock_nets \
                        and net not in self.layout.scan_nets and net not in self.excluded:
                    pool.append(net)
                driver = netlist.driver[net]
                if driver is None or driver[0] in ("port", "constant") or self.layout.source_key(net) is not None:
                    continue
                connections = netlist.instances[driver[0]][2]
                following += [connections[pin] for pin in netlist.cell_of(driver[0]).input_pins() if pin in connections]
            level = following
        self.pool = pool[:POOL_SIZE]

    def two_input_gate(self, net, anchor):
        """A new two-input gate on layout nets that equals a net of the new
        synthesis, found with BDDs, so that its cone need not be copied."""
        function = self.new_bdds.get(net)
        if function is None:
            return None
        bdds = self.bdds
        # the change's own new nets may be inputs too, such as new registers
        read = sorted({value for value in self.resolved.values() if value[0] == "layout" and value[1] not in self.excluded})
        pool = list(dict.fromkeys([("layout", net) for net in self.pool] + read + sorted(self.new_functions)))
        groups = {"and": [], "or": [], "nand": [], "nor": []}
        found = []
        try:
            bdds.start_gate()
            inverse = function ^ bdds.one
        except TooLarge:
            return None
        for divisor in pool:
            value = self.function_of(divisor)
            try:
                bdds.start_gate()
                both = function & value
                either = function | value
                bdds.start_gate()
                other = function ^ value
            except TooLarge:
                continue
            if both == function:
                groups["and"].append(divisor)
            if either == function:
                groups["or"].append(divisor)
            if either == bdds.one:
                groups["nand"].append(divisor)
            if both == bdds.zero:
                groups["nor"].append(divisor)
            # any layout net may be the second input of an exclusive or
            for partner in self.partners(other):
                found.append(("xor", divisor, partner))
            try:
                bdds.start_gate()
                inverse_other = other ^ bdds.one
            except TooLarge:
                continue
            for partner in self.partners(inverse_other):
                found.append(("xnor", divisor, partner))
        checks = 0
        for kind, target in (("and", function), ("or", function), ("nand", inverse), ("nor", inverse)):
            group = groups[kind]
            for first_index, first in enumerate(group):
                for second in group[first_index + 1:]:
                    checks += 1
                    if checks > PAIR_CHECKS:
                        break
                    try:
                        bdds.start_gate()
                        first_value, second_value = self.function_of(first), self.function_of(second)
                        result = first_value & second_value if kind in ("and", "nand") else first_value | second_value
                    except TooLarge:
                        continue
                    if result == target:
                        found.append((kind, first, second))
        if not found:
            return None
        kind, first, second = min(found, key=lambda item: (
            self.reference_rank(item[1], anchor), self.reference_rank(item[2], anchor), item))
        cell = self.add_cell(TWO_INPUT_CELLS[kind], {"A": first, "B": second}, origin=None)
        cell["resubstitutes"] = self.new.netlist.net_names[net]
        output = self.new_net(cell, "Y")
        cell["connections"]["Y"] = output
        return output

    def note_function(self, net, reference):
        function = self.new_bdds.get(net)
        if reference[0] == "new" and function is not None and function not in (self.bdds.zero, self.bdds.one):
            self.new_functions.setdefault(reference, function)

    def function_of(self, reference):
        if reference[0] == "layout":
            return self.layout_bdds[reference[1]]
        return self.new_functions[reference]

    def partners(self, function):
        found = [("layout", net) for net in self.usable(self.by_bdd.get(function, []))[:4]]
        found += [reference for reference, value in self.new_functions.items() if value == function][:2]
        return found

    def reference_rank(self, reference, anchor):
        if reference[0] == "layout":
            return self.rank(reference[1], anchor)[:2]
        return (False, 0.0)

    def checkpoint(self):
        cells = [(cell, dict(cell["connections"]), set(cell["own"]), dict(cell.get("outputs", {})))
                 for cell in self.cells]
        return (cells, dict(self.resolved), set(self.unmatched), dict(self.cell_of_copy), dict(self.inverters),
                dict(self.ties), dict(self.new_functions), list(self.weak))

    def rollback(self, state):
        cells = state[0]
        self.resolved = dict(state[1])
        self.unmatched = set(state[2])
        self.cell_of_copy = dict(state[3])
        self.inverters = dict(state[4])
        self.ties = dict(state[5])
        self.new_functions = dict(state[6])
        self.weak = list(state[7])
        self.cells = []
        for cell, connections, own, outputs in cells:
            cell["connections"] = dict(connections)
            cell["own"] = set(own)
            if "outputs" in cell:
                cell["outputs"] = dict(outputs)
            self.cells.append(cell)

    def agreeing_literals(self, new_net, old_net):
        """Source values under which the new function of an endpoint equals
        its old layout net, each as (level, value). The random words pick
        the candidates and the cofactors of the BDDs decide."""
        new_function = self.new_bdds.get(new_net)
        old_function = self.layout_bdds.get(old_net)
        if new_function is None or old_function is None:
            return []
        difference = self.new_words[new_net] ^ self.layout_words[old_net]
        levels = set()
        for function in (new_function, old_function):
            levels |= support_levels(function, 1000000) or set()
        keys = {position: key for key, position in self.bdds.level.items()}
        found = []
        for level in sorted(levels):
            word = self.words.value(keys[level])
            for value in (0, 1):
                if difference & (word if value else word ^ self.words.mask):
                    continue
                # the select needs the source on a layout net
                function = self.bdds.value(keys[level])
                try:
                    self.bdds.start_gate()
                    if not self.by_bdd.get(function) and not self.by_bdd.get(function ^ self.bdds.one):
                        continue
                    self.bdds.start_gate()
                    self.bdds.left *= RETRY_FACTOR
                    if restrict(new_function, level, value) == restrict(old_function, level, value):
                        found.append((level, value))
                except TooLarge:
                    continue
        return found[:LITERALS]

    def source_net(self, level, value, anchor):
        """A layout net that is high where a source has the given value."""
        key = {position: key for key, position in self.bdds.level.items()}[level]
        function = self.bdds.value(key)
        self.bdds.start_gate()
        inverse = function ^ self.bdds.one
        wanted, other = (function, inverse) if value else (inverse, function)
        found = [net for net in self.by_bdd.get(wanted, []) if net not in self.output_nets]
        if found:
            return ("layout", self.nearest(found, anchor)), key
        return self.inverter(self.nearest(self.by_bdd[other], anchor)), key

    def patch(self, new_net, old_net, literal, anchor, endpoint, new_registers):
        """The old layout net where the literal holds, else the new function
        with the opposite value held, built by a walk under that assumption."""
        level, value = literal
        keep, keep_key = self.source_net(level, value, anchor)
        change_, _ = self.source_net(level, 1 - value, anchor)
        old = ("layout", old_net)
        self.bdds.start_gate()
        self.bdds.left *= RETRY_FACTOR
        cofactor = restrict(self.new_bdds[new_net], level, 1 - value)
        if cofactor == self.bdds.zero:
            cell = self.add_cell(TWO_INPUT_CELLS["and"], {"A": keep, "B": old})
        elif cofactor == self.bdds.one:
            cell = self.add_cell(TWO_INPUT_CELLS["or"], {"A": change_, "B": old})
        else:
            self.assumption = (level, 1 - value)
            try:
                other = self.resolve(new_net, anchor, endpoint, new_registers)
            finally:
                self.assumption = None
            cell = self.add_cell(SELECT_CELL, {"A1": change_, "A2": other, "B1": keep, "B2": old})
        cell["keeps"] = f"{keep_key[1]} = {value}"
        output = self.new_net(cell, "Y")
        cell["connections"]["Y"] = output
        return output

    def resolve(self, root, anchor, endpoint, new_registers):
        new = self.new
        netlist = new.netlist
        stack = [root]
        assumption = self.assumption
        while stack:
            net = stack[-1]
            if (net, assumption) in self.resolved:
                stack.pop()
                continue
            driver = netlist.driver[net]
            if driver is not None and driver[0] not in ("port", "constant"):
                index = driver[0]
                name = netlist.instances[index][0]
                cell = netlist.cell_of(index)
                if cell is not None and cell.kind == "ff" and register_name(name) in new_registers:
                    register = new_registers[register_name(name)]
                    output = register["outputs"].setdefault(driver[1], self.new_net(register, driver[1]))
                    register["connections"][driver[1]] = output
                    self.resolved[(net, assumption)] = output
                    self.note_function(net, output)
                    stack.pop()
                    continue
            if (net, assumption) not in self.unmatched:
                found = self.match(net, anchor, endpoint)
                if found is None and self.resubstitute and assumption is None:
                    found = self.two_input_gate(net, anchor)
                if found is not None:
                    self.resolved[(net, assumption)] = found
                    if assumption is None:
                        self.note_function(net, found)
                    stack.pop()
                    continue
                self.unmatched.add((net, assumption))
            if driver is None or driver[0] in ("port", "constant"):
                raise ChangeError(f"net {netlist.net_names[net]} of the new synthesis has no match in the layout")
            index, out_pin = driver
            name, cell_name, connections = netlist.instances[index]
            cell = netlist.cell_of(index) if cell_name != "assign" else None
            if cell is None or cell.kind != "logic":
                raise ChangeError(f"{plain(name)} ({cell_name}) of the new synthesis has no match in the layout")
            inputs = [connections[pin] for pin in cell.input_pins()]
            missing = [input_net for input_net in inputs if (input_net, assumption) not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            copy = self.cell_of_copy.get((index, assumption))
            if copy is None:
                copy = self.add_cell(cell_name, {pin: self.resolved[(connections[pin], assumption)]
                                                 for pin in cell.input_pins()}, origin=plain(name))
                copy["origin_name"] = name
                self.cell_of_copy[(index, assumption)] = copy
            output = self.new_net(copy, out_pin)
            copy["connections"][out_pin] = output
            self.resolved[(net, assumption)] = output
            if assumption is None:
                self.note_function(net, output)
        return self.resolved[(root, assumption)]


def clock_root(design, index):
    """The port or clock gate that clocks a register, and whether the clock
    arrives inverted."""
    netlist = design.netlist
    cell = netlist.cell_of(index)
    pins = sorted(cell.clock_pins)
    net = netlist.instances[index][2].get(pins[0]) if len(pins) == 1 else None
    inverted = False
    while net is not None:
        driver = netlist.driver[net]
        if driver is None or driver[0] == "constant":
            return ("none", netlist.net_names[net], inverted)
        if driver[0] == "port":
            return ("port", driver[1], inverted)
        name, cell_name, connections = netlist.instances[driver[0]]
        if cell_name == "assign":
            net = connections["A"]
            continue
        driver_cell = netlist.cells[cell_name]
        if driver_cell.kind == "gate":
            return ("gate", plain(name), inverted)
        if driver_cell.kind != "logic" or len(driver_cell.input_pins()) != 1:
            return ("logic", plain(name), inverted)
        input_pin = driver_cell.input_pins()[0]
        inputs, outputs, function = driver_cell.evaluate
        if function([0], 1, 0)[outputs.index(driver[1])] == 1:
            inverted = not inverted
        net = connections.get(input_pin)
    return ("none", "", inverted)


def anchor_of_module(layout, places, key):
    """Centre of the layout's registers that share the longest prefix of a
    register's hierarchical name."""
    parts = key.split(".")
    for length in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:length]) + "."
        found = [places[layout.netlist.instances[index][0]] for name, index in layout.registers.items()
                 if name.startswith(prefix) and layout.netlist.instances[index][0] in places]
        if found:
            return (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found)), prefix
    return None, ""


def tcl_word(name):
    if re.search(r"[{}\s]", name):
        raise ChangeError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


def evaluate_both(new, layout, words, bdds, log, every_net=True):
    """Random words and BDDs of both netlists. For a change every net of the
    layout is evaluated, since any of them can be a connection point."""
    timer = time.time()
    new_words, new_word_endpoints = evaluate(new, words)
    layout_words, layout_word_endpoints = evaluate(layout, words, every_net)
    log(f"simulation: {len(new_words)} and {len(layout_words)} nets, {time.time() - timer:.1f} s")
    timer = time.time()
    new_bdds, new_bdd_endpoints = evaluate(new, bdds)
    layout_bdds, layout_bdd_endpoints = evaluate(layout, bdds, every_net)
    known = sum(1 for value in new_bdds.values() if value is not None)
    log(f"BDDs: {known} of {len(new_bdds)} nets of the new synthesis, "
        f"{sum(1 for value in layout_bdds.values() if value is not None)} of {len(layout_bdds)} of the layout, "
        f"{len(bdds.variable)} nodes, {time.time() - timer:.1f} s")
    changed, exact = differing_endpoints(new_word_endpoints, layout_word_endpoints,
                                         new_bdd_endpoints, layout_bdd_endpoints)
    if every_net:
        # the cones that the change copies get a second try with a larger
        # budget, since their BDDs decide the matches and the selects
        timer = time.time()
        names = [name for name in new_word_endpoints if name in changed or name not in layout_word_endpoints]
        bdds.gate_budget *= RETRY_FACTOR
        bdds.node_limit += bdds.node_limit
        for design, values, ends in ((new, new_bdds, new_bdd_endpoints), (layout, layout_bdds, layout_bdd_endpoints)):
            chosen = [name for name in names if name in design.endpoints and ends.get(name) is None]
            targets = [net for name in chosen for net in endpoint_inputs(design, design.endpoints[name])]
            simulate(design, targets, bdds, values)
            for name in chosen:
                ends[name] = endpoint_value(design, design.endpoints[name], values, bdds)
        bdds.gate_budget //= RETRY_FACTOR
        known = sum(1 for name in names if new_bdd_endpoints.get(name) is not None)
        log(f"BDDs of the changed and new endpoints: {known} of {len(names)}, "
            f"{len(bdds.variable)} nodes, {time.time() - timer:.1f} s")
    common = sum(1 for name in new_word_endpoints if name in layout_word_endpoints)
    log(f"endpoints in both netlists: {common}, {exact} compared by BDD and {common - exact} by simulation alone")
    values = (new_words, layout_words, new_bdds, layout_bdds)
    change_endpoints = (new_bdd_endpoints, layout_bdd_endpoints)
    return values, new_word_endpoints, layout_word_endpoints, changed, exact, change_endpoints


# rectification at internal layout nets

MINIMUM_CARE_BITS = 64
SUPPORT_LIMIT = 4000
SIMULATED_CARE_SHARE = 16


class Cone:
    __slots__ = ("nets", "order", "endpoints")


class Rectifier:
    """Patch points on stale layout nets: a net whose function the new
    synthesis lacks takes the function that the endpoints in its fan-out
    need, where one net of the new synthesis has it on the care bits."""

    def __init__(self, change, new_registers, bdd_endpoints, new_word_endpoints, layout_word_endpoints, log):
        self.change = change
        self.new_registers = new_registers
        self.log = log
        self.layout = change.layout
        self.netlist = change.layout.netlist
        self.words = change.words
        self.bdds = change.bdds
        self.new_word_endpoints = new_word_endpoints
        self.new_bdd_endpoints = bdd_endpoints[0]
        self.layout_word_endpoints = dict(layout_word_endpoints)
        self.layout_bdd_endpoints = dict(bdd_endpoints[1])
        self.moved = {}
        self.extra_loads = collections.defaultdict(list)
        self.reference_words = {}
        self.reference_bdds = {}
        self.patches = []
        self.fixed = set()
        self.tried = collections.Counter()
        self.register_endpoint = {}
        self.pin_endpoint = {}
        self.net_endpoint = {}
        for name, endpoint in self.layout.endpoints.items():
            if endpoint[0] == "register":
                self.register_endpoint[endpoint[1]] = name
            elif endpoint[0] == "pin":
                self.pin_endpoint[(endpoint[1], endpoint[2])] = name
            else:
                self.net_endpoint[endpoint[1]] = name
        new = change.new
        mask = self.words.mask
        self.new_by_word = collections.defaultdict(list)
        for net, value in change.new_words.items():
            if value is None or net in new.clock_nets or net in new.scan_nets or new.netlist.driver[net] is None:
                continue
            self.new_by_word[value].append(net)
        self.new_word_set = set(self.new_by_word) | {value ^ mask for value in self.new_by_word}
        self.new_depth = {}

    # the layout as patched so far

    def loads(self, net):
        return [load for load in self.netlist.loads[net] if load not in self.moved] + self.extra_loads.get(net, [])

    def input_net(self, index, pin):
        reference = self.moved.get((index, pin))
        if reference is not None:
            return reference[1] if reference[0] == "layout" else None
        return self.netlist.instances[index][2].get(pin)

    def cell_pins(self, index):
        cell_name = self.netlist.instances[index][1]
        if cell_name == "assign":
            return ["A"], ["Y"], lambda v, M, Z: (v[0],)
        return self.netlist.cells[cell_name].evaluate[:3]

    def read_nets(self):
        change = self.change
        nets = {net[1] for cell in change.cells for net in cell["connections"].values() if net[0] == "layout"}
        nets |= {value[1] for value in change.resolved.values() if value[0] == "layout"}
        nets |= {item["new"][1] for item in change.reconnections if item["new"][0] == "layout"}
        return nets

    def fanout(self, root):
        netlist = self.netlist
        cone = Cone()
        cone.nets = {root}
        cone.endpoints = set()
        cells = set()
        queue = [root]
        while queue:
            net = queue.pop()
            if net in self.net_endpoint:
                cone.endpoints.add(self.net_endpoint[net])
            for index, pin in self.loads(net):
                name, cell_name, connections = netlist.instances[index]
                if cell_name == "assign":
                    outputs = [connections["Y"]]
                else:
                    cell = netlist.cells[cell_name]
                    if cell.kind != "logic":
                        if cell.kind == "ff" and index in self.register_endpoint and \
                                pin not in ("SE", "SI") and pin not in cell.clock_pins:
                            cone.endpoints.add(self.register_endpoint[index])
                        elif (index, pin) in self.pin_endpoint:
                            cone.endpoints.add(self.pin_endpoint[(index, pin)])
                        continue
                    outputs = [connections[out] for out in cell.output_pins() if out in connections]
                if index in cells:
                    continue
                cells.add(index)
                for out in outputs:
                    if out not in cone.nets:
                        cone.nets.add(out)
                        queue.append(out)
        # drivers before loads
        cone.order = []
        done = set()
        for start in sorted(cells):
            stack = [start]
            while stack:
                index = stack[-1]
                if index in done:
                    stack.pop()
                    continue
                inputs = []
                for pin in self.cell_pins(index)[0]:
                    net = self.input_net(index, pin)
                    driver = netlist.driver[net] if net is not None else None
                    if driver is not None and driver[0] not in ("port", "constant") and driver[0] in cells \
                            and driver[0] not in done:
                        inputs.append(driver[0])
                if inputs:
                    stack.extend(inputs)
                    continue
                stack.pop()
                done.add(index)
                cone.order.append(index)
        return cone

    def operand(self, index, pin, overlay, base, references):
        reference = self.moved.get((index, pin))
        if reference is not None and reference[0] == "new":
            return references.get(reference)
        net = reference[1] if reference is not None else self.netlist.instances[index][2].get(pin)
        if net is None:
            raise ChangeError(f"{self.netlist.instances[index][0]}/{pin} is unconnected")
        return overlay[net] if net in overlay else base.get(net)

    def run(self, cone, root, value, base, references, domain):
        """Values of a fan-out cone and of its endpoints, with the root held
        at a value (or as it is, with root None)."""
        overlay = {} if root is None else {root: value}
        for index in cone.order:
            connections = self.netlist.instances[index][2]
            inputs, outputs, function = self.cell_pins(index)
            operands = [self.operand(index, pin, overlay, base, references) for pin in inputs]
            results = [None] * len(outputs)
            if None not in operands:
                domain.start_gate()
                try:
                    results = function(operands, domain.one, domain.zero)
                except TooLarge:
                    pass
            for pin, result in zip(outputs, results):
                if pin in connections:
                    overlay[connections[pin]] = result
        ends = {name: self.endpoint_value(name, overlay, base, references, domain) for name in cone.endpoints}
        return overlay, ends

    def endpoint_value(self, name, overlay, base, references, domain):
        endpoint = self.layout.endpoints[name]
        if endpoint[0] == "net":
            net = endpoint[1]
            return overlay[net] if net in overlay else base.get(net)
        if endpoint[0] == "pin":
            return self.operand(endpoint[1], endpoint[2], overlay, base, references)
        index = endpoint[1]
        cell = self.netlist.cell_of(index)
        inputs, outputs, output_function, next_function, polarity = cell.evaluate
        operands = []
        for pin in inputs:
            if pin in ("SE", "SI") or pin in cell.clock_pins:
                operands.append(domain.zero)
            else:
                operands.append(self.operand(index, pin, overlay, base, references))
        if None in operands:
            return None
        domain.start_gate()
        try:
            result = next_function(operands, domain.one, domain.zero)
        except TooLarge:
            return None
        return result ^ domain.one if polarity else result

    def target_word(self, name):
        value = self.new_word_endpoints.get(name)
        return self.layout_word_endpoints[name] if value is None else value

    def target_bdd(self, name):
        if name in self.new_word_endpoints:
            return self.new_bdd_endpoints.get(name)
        return self.layout_bdd_endpoints.get(name)

    def wrong(self):
        found = set()
        for name, value in self.layout_word_endpoints.items():
            if name not in self.new_word_endpoints:
                continue
            new_bdd = self.new_bdd_endpoints.get(name)
            layout_bdd = self.layout_bdd_endpoints.get(name)
            if new_bdd is not None and layout_bdd is not None:
                if new_bdd != layout_bdd:
                    found.add(name)
            elif value != self.new_word_endpoints[name]:
                found.add(name)
        return found

    def endpoint_inputs(self, name):
        endpoint = self.layout.endpoints[name]
        if endpoint[0] == "net":
            return [endpoint[1]]
        if endpoint[0] == "pin":
            return [self.input_net(endpoint[1], endpoint[2])]
        cell = self.netlist.cell_of(endpoint[1])
        return [self.input_net(endpoint[1], pin) for pin in cell.input_pins()
                if pin not in ("SE", "SI") and pin not in cell.clock_pins]

    def reach(self, wrong):
        """Every layout net in the fan-in of a wrong endpoint, with the wrong
        endpoints that it reaches and its logic depth."""
        netlist = self.netlist
        reached = collections.defaultdict(set)
        for name in wrong:
            stack = [net for net in self.endpoint_inputs(name) if net is not None]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                reached[net].add(name)
                driver = netlist.driver[net]
                if driver is None or driver[0] in ("port", "constant") or self.layout.source_key(net) is not None:
                    continue
                for pin in self.cell_pins(driver[0])[0]:
                    input_net = self.input_net(driver[0], pin)
                    if input_net is not None:
                        stack.append(input_net)
        return reached

    def depth(self, root):
        netlist = self.netlist
        depth = self.depths
        stack = [root]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = netlist.driver[net]
            if driver is None or driver[0] in ("port", "constant") or self.layout.source_key(net) is not None:
                depth[net] = 0
                stack.pop()
                continue
            inputs = [self.input_net(driver[0], pin) for pin in self.cell_pins(driver[0])[0]]
            inputs = [input_net for input_net in inputs if input_net is not None]
            waiting = [input_net for input_net in inputs if input_net not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[net] = 1 + max((depth[input_net] for input_net in inputs), default=0)
            stack.pop()
        return depth[root]

    def new_net_depth(self, root):
        netlist = self.change.new.netlist
        depth = self.new_depth
        stack = [root]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            driver = netlist.driver[net]
            if driver is None or driver[0] in ("port", "constant") or self.change.new.source_key(net) is not None:
                depth[net] = 0
                stack.pop()
                continue
            connections = netlist.instances[driver[0]][2]
            pins = ["A"] if netlist.instances[driver[0]][1] == "assign" else netlist.cell_of(driver[0]).input_pins()
            inputs = [connections[pin] for pin in pins if pin in connections]
            waiting = [input_net for input_net in inputs if input_net not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[net] = 1 + max((depth[input_net] for input_net in inputs), default=0)
            stack.pop()
        return depth[root]

    def stale(self, net):
        layout = self.layout
        driver = self.netlist.driver[net]
        if driver is None or driver[0] in ("port", "constant") or layout.source_key(net) is not None:
            return False
        if self.netlist.instances[driver[0]][1] == "assign":
            return False
        if net in layout.clock_nets or net in layout.scan_nets or net in self.change.output_nets:
            return False
        value = self.change.layout_words.get(net)
        return value is not None and value not in self.new_word_set and bool(self.loads(net))

    def invert(self, reference):
        change = self.change
        if reference[0] == "layout":
            return change.inverter(reference[1])
        cell = change.add_cell(INVERTER_CELL, {"A": reference})
        output = change.new_net(cell, "Y")
        cell["connections"]["Y"] = output
        return output

    def attempt(self, net, inverted, cone, root, anchor, label):
        """Copies a net of the new synthesis for the root; the reference and
        the cells added, or None where it fails the exact check."""
        change = self.change
        change.excluded = cone.nets
        change.start_pool(root)
        try:
            reference = change.resolve(net, anchor, label, self.new_registers)
        except ChangeError:
            return None, "no copy"
        finally:
            change.excluded = set()
        if inverted:
            reference = self.invert(reference)
        function = change.new_bdds.get(net)
        if function is None:
            return reference, "simulation"
        try:
            self.bdds.start_gate()
            if inverted:
                function = function ^ self.bdds.one
        except TooLarge:
            return reference, "simulation"
        overlay, ends = self.run(cone, root, function, change.layout_bdds, self.reference_bdds, self.bdds)
        checked = 0
        for name, value in ends.items():
            target = self.target_bdd(name)
            if value is None or target is None:
                # a changed endpoint can differ on inputs that random words
                # seldom reach, such as a count at one value
                if name in self.wrong_now:
                    return None, "changed endpoint without BDD"
                continue
            checked += 1
            if value != target:
                return None, "BDD differs"
        return reference, "BDD" if checked == len(ends) else "BDD and simulation"

    def try_net(self, root, wrong, read):
        change = self.change
        words = self.words
        mask = words.mask
        cone = self.fanout(root)
        self.wrong_now = wrong
        if not cone.endpoints & wrong:
            return "endpoints already right"
        if cone.nets & read:
            return "fan-out read by the change"
        _, low = self.run(cone, root, 0, change.layout_words, self.reference_words, words)
        _, high = self.run(cone, root, mask, change.layout_words, self.reference_words, words)
        on = 0
        off = 0
        for name in cone.endpoints:
            target = self.target_word(name)
            if low[name] is None or high[name] is None:
                return "no value"
            on |= low[name] ^ target
            off |= high[name] ^ target
        if on & off:
            return "conflict"
        # A rare care set lets an unrelated net fit by chance, so the care
        # bits must be common and the net must read only sources of the
        # endpoints that it serves.
        care = bin(on | off).count("1")
        if care < MINIMUM_CARE_BITS:
            return "few care bits"
        sources = set()
        for name in cone.endpoints:
            endpoint = change.new.endpoints.get(name)
            found = support(change.new, endpoint_net(change.new, endpoint), SUPPORT_LIMIT) if endpoint else None
            if endpoint and found is None:
                sources = None
                break
            sources |= found or set()
        matches = []
        for value, nets in self.new_by_word.items():
            for inverted in (0, 1):
                function = value ^ mask if inverted else value
                if on & (function ^ mask) == 0 and function & off == 0:
                    if sources is not None:
                        nets = [item for item in nets if (support(change.new, item, SUPPORT_LIMIT) or {None}) <= sources]
                        if not nets:
                            continue
                    net = min(nets, key=lambda item: (self.new_net_depth(item), item))
                    exists = any(item not in cone.nets for item in change.by_word.get(function, []))
                    matches.append((not exists, self.new_net_depth(net), inverted, net))
        if not matches:
            return "no function"
        matches.sort()
        driver = self.netlist.driver[root][0]
        anchor = change.places.get(self.netlist.instances[driver][0])
        label = "patch " + self.netlist.net_names[root]
        best = None
        for missing, depth, inverted, net in matches[:self.choices]:
            start = change.checkpoint()
            reference, check = self.attempt(net, inverted, cone, root, anchor, label)
            cost = len(change.cells) - len(start[0])
            change.rollback(start)
            if reference is not None and check != "BDD" and care * SIMULATED_CARE_SHARE < mask.bit_length():
                reference, check = None, "few care bits for simulation"
            self.tried["choice " + check] += 1
            if reference is None:
                continue
            if best is None or cost < best[0]:
                best = (cost, inverted, net)
            if cost == 0:
                break
        if best is None:
            return "no exact function"
        self.proposal = (best[0], root, cone, best[1], best[2], anchor, label)
        return "valid"

    def apply(self, proposal, wrong):
        change = self.change
        self.wrong_now = wrong
        cost, root, cone, inverted, net, anchor, label = proposal
        before = len(change.cells)
        reference, check = self.attempt(net, inverted, cone, root, anchor, label)
        if reference is None:
            raise ChangeError(f"patch point {self.netlist.net_names[root]} failed when it was applied")
        self.commit(root, cone, reference, net, inverted, check, len(change.cells) - before, wrong)

    def commit(self, root, cone, reference, net, inverted, check, cost, wrong):
        change = self.change
        netlist = self.netlist
        mask = self.words.mask
        word = change.new_words[net]
        function = change.new_bdds.get(net)
        if inverted:
            word ^= mask
            if function is not None:
                self.bdds.start_gate()
                try:
                    function = function ^ self.bdds.one
                except TooLarge:
                    function = None
        if reference[0] == "new":
            self.reference_words[reference] = word
            self.reference_bdds[reference] = function
        fixes = sorted(cone.endpoints & wrong)
        driver = netlist.driver[root][0]
        patch = {"net": netlist.net_names[root], "driver": netlist.instances[driver][0],
                 "driver_cell": netlist.instances[driver][1], "new": reference, "origin": net,
                 "inverted": inverted, "check": check, "cells": cost, "fixes": fixes,
                 "endpoints": sorted(cone.endpoints), "loads": []}
        for index, pin in self.loads(root):
            self.moved[(index, pin)] = reference
            if reference[0] == "layout":
                self.extra_loads[reference[1]].append((index, pin))
            patch["loads"].append(f"{netlist.instances[index][0]}/{pin}")
            change.reconnections.append({"endpoint": fixes[0], "fixes": fixes, "instance": netlist.instances[index][0],
                                         "pin": pin, "old": netlist.net_names[root], "new": reference,
                                         "patch": patch})
        self.patches.append(patch)

        # the cone's new values, in both domains
        for domain, base, references, ends_store in (
                (self.words, change.layout_words, self.reference_words, self.layout_word_endpoints),
                (self.bdds, change.layout_bdds, self.reference_bdds, self.layout_bdd_endpoints)):
            overlay, ends = self.run(cone, None, None, base, references, domain)
            for net_index, value in overlay.items():
                old = base.get(net_index)
                base[net_index] = value
                if net_index in self.layout.clock_nets or net_index in self.layout.scan_nets:
                    continue
                index = change.by_word if domain is self.words else change.by_bdd
                if old is not None and net_index in index.get(old, []):
                    index[old].remove(net_index)
                if value is not None and not (domain is self.words and value in (0, mask)):
                    index[value].append(net_index)
            ends_store.update(ends)
        change.unmatched.clear()
        self.fixed |= set(fixes)

    def rectify(self, candidates, seconds, choices, alternatives=8, lookahead=60):
        self.choices = choices
        self.alternatives = alternatives
        self.lookahead = lookahead
        self.depths = {}
        start = time.time()
        wrong = self.wrong()
        self.log(f"rectification: {len(wrong)} wrong endpoints")
        reached = self.reach(wrong)
        order = [net for net in reached if self.stale(net)]
        order.sort(key=lambda net: (-len(reached[net]), self.depth(net), self.netlist.net_names[net]))
        self.log(f"rectification: {len(order)} stale layout nets in the fan-in of wrong endpoints")
        tried = 0
        for position, net in enumerate(order):
            if tried >= candidates or time.time() - start > seconds:
                self.log(f"rectification: stopped after {tried} candidates, {time.time() - start:.1f} s")
                break
            if not self.stale(net):
                continue
            tried += 1
            read = self.read_nets()
            outcome = self.try_net(net, wrong, read)
            self.tried[outcome] += 1
            if outcome == "valid":
                # the cheapest of the next valid points that serve the same endpoints
                best = self.proposal
                valid = 1
                for other in order[position + 1:position + 1 + self.lookahead]:
                    if valid >= self.alternatives or reached[other] != reached[net] or not self.stale(other):
                        continue
                    tried += 1
                    outcome = self.try_net(other, wrong, read)
                    self.tried["alternative " + outcome] += 1
                    if outcome == "valid":
                        valid += 1
                        if self.proposal[0] < best[0]:
                            best = self.proposal
                self.apply(best, wrong)
                patch = self.patches[-1]
                self.log(f"patch {len(self.patches)}: net {patch['net']} ({patch['driver_cell']} {patch['driver']}), "
                         f"{len(patch['loads'])} loads, {patch['cells']} new cells, "
                         f"{'complement of ' if patch['inverted'] else ''}new net {self.change.new.netlist.net_names[patch['origin']]}, "
                         f"checked by {patch['check']}, fixes {len(patch['fixes'])}: "
                         f"{bus_groups(name.split(' ', 1)[1] for name in patch['fixes'])}")
                wrong = self.wrong()
                if not wrong:
                    break
        self.log(f"rectification: {tried} candidates tried, {len(self.patches)} patch points, "
                 f"{len(self.wrong())} endpoints still wrong, {time.time() - start:.1f} s")
        for outcome, count in sorted(self.tried.items()):
            self.log(f"  {outcome}: {count}")
        self.candidates_tried = tried
        return self.wrong()



def build_change(new, layout, words, bdds, places, pins, tie_reach, resubstitute, rectify, log):
    values, new_endpoints, layout_endpoints, changed, exact, bdd_endpoints = evaluate_both(new, layout, words, bdds, log)
    added = sorted(name for name in new_endpoints if name not in layout_endpoints)
    # a layout register with a tied data input is a spare, any other one
    # that the new synthesis lacks is dead
    dead = {"spare": [], "dead": []}
    for name in sorted(layout_endpoints):
        if name in new_endpoints or not name.startswith("register "):
            continue
        value = layout_endpoints[name]
        dead["spare" if value in (0, words.mask) else "dead"].append(name.split(" ", 1)[1])
    unsupported = [name for name in added if not name.startswith("register ")]
    if unsupported:
        raise ChangeError("new endpoints that are not registers: " + ", ".join(unsupported[:10]))
    change = Change(new, layout, values, words, bdds, places, pins, tie_reach)
    change.exact = exact
    change.resubstitute = resubstitute
    change.compared = sum(1 for name in new_endpoints if name in layout_endpoints)

    # new registers first, so that cones that read them find their outputs
    new_registers = {}
    for name in added:
        key = name.split(" ", 1)[1]
        index = new.registers[key]
        instance_name = new.netlist.instances[index][0]
        anchor, prefix = anchor_of_module(layout, places, key)
        register = change.add_cell(FLOP_CELL, {}, name=instance_name, origin=plain(instance_name))
        register.update({"outputs": {}, "register": key, "anchor": anchor, "module": prefix,
                         "clock": clock_root(new, index)})
        new_registers[key] = register

    timer = time.time()
    rectifier = Rectifier(change, new_registers, bdd_endpoints, new_endpoints, layout_endpoints, log)
    change.rectifier = rectifier
    still = set(changed)
    if rectify is not None:
        still = rectifier.rectify(*rectify)
        log(f"patch points: {len(rectifier.patches)}, {len(change.cells)} new cells, {time.time() - timer:.1f} s")
    for name in [name for name in changed if name in still] + added:
        kind, key = name.split(" ", 1)
        endpoint = new.endpoints[name]
        new_net = endpoint_net(new, endpoint)
        if kind == "register" and key in new_registers:
            register = new_registers[key]
            anchor = register["anchor"]
        else:
            layout_endpoint = layout.endpoints[name]
            anchor = endpoint_place(layout, layout_endpoint, places, pins)
        old_net = None if key in new_registers else endpoint_net(layout, layout.endpoints[name])
        change.start_pool(old_net)
        # the whole cone, or the old net behind a select, whichever adds fewer cells
        start = change.checkpoint()
        target = change.resolve(new_net, anchor, name, new_registers)
        best = (len(change.cells), None)
        if old_net is not None and change.resubstitute and len(change.cells) > len(start[0]) + 1:
            for literal in change.agreeing_literals(new_net, old_net):
                change.rollback(start)
                try:
                    change.patch(new_net, old_net, literal, anchor, name, new_registers)
                except TooLarge:
                    continue
                if len(change.cells) < best[0]:
                    best = (len(change.cells), literal)
            change.rollback(start)
            if best[1] is None:
                target = change.resolve(new_net, anchor, name, new_registers)
            else:
                target = change.patch(new_net, old_net, best[1], anchor, name, new_registers)
        if kind == "register" and key in new_registers:
            new_registers[key]["connections"]["D"] = target
            flop_output = new.netlist.instances[new.registers[key]][2]
            for pin in ("QN", "Q"):
                if pin in flop_output and pin not in new_registers[key]["connections"]:
                    net = change.new_net(new_registers[key], pin)
                    new_registers[key]["connections"][pin] = net
        else:
            change.reconnections.append(reconnection(layout, name, layout.endpoints[name], target))
    log(f"cones: {len(change.cells)} new cells, {time.time() - timer:.1f} s")
    mark_endpoints(change)
    place_cells(change, layout)
    return change, changed, added, dead


def endpoint_place(layout, endpoint, places, pins):
    if endpoint[0] == "net":
        for name, net in layout.netlist.output_ports.items():
            if net == endpoint[1]:
                return pins.get(name)
        return None
    return places.get(layout.netlist.instances[endpoint[1]][0])


def reconnection(layout, name, endpoint, target):
    netlist = layout.netlist
    if endpoint[0] == "net":
        # an output port is changed at the input of its port buffer
        driver = netlist.driver[endpoint[1]]
        if driver is None or driver[0] in ("port", "constant"):
            raise ChangeError(f"{name}: the port has no driving cell")
        index = driver[0]
        cell = netlist.cell_of(index)
        if cell is None or cell.kind != "logic" or len(cell.input_pins()) != 1 or not cell.name.startswith("BUF"):
            raise ChangeError(f"{name}: the port is not driven by a port buffer")
        pin = cell.input_pins()[0]
    else:
        index = endpoint[1]
        pin = endpoint[2] if endpoint[0] == "pin" else "D"
    instance = netlist.instances[index][0]
    old = netlist.net_names[netlist.instances[index][2][pin]]
    return {"endpoint": name, "instance": instance, "pin": pin, "old": old, "new": target}


def net_label(change, net):
    if net[0] == "layout":
        return change.layout.netlist.net_names[net[1]]
    return net[1]


def mark_endpoints(change):
    producer = {}
    for cell in change.cells:
        for net in cell["own"]:
            producer[net] = cell

    def walk(net, endpoint):
        stack = [net]
        while stack:
            net = stack.pop()
            if net[0] != "new" or net[1] not in producer:
                continue
            cell = producer[net[1]]
            if endpoint in cell["endpoints"]:
                continue
            cell["endpoints"].add(endpoint)
            if cell["master"] == FLOP_CELL:
                continue
            stack.extend(value for value in cell["connections"].values() if value[1] not in cell["own"])

    for item in change.reconnections:
        for endpoint in item.get("fixes", [item["endpoint"]]):
            walk(item["new"], endpoint)
    for cell in change.cells:
        if cell["master"] == FLOP_CELL and "register" in cell:
            cell["endpoints"].add("register " + cell["register"])
            if "D" in cell["connections"]:
                walk(cell["connections"]["D"], "register " + cell["register"])
    change.producer = producer


def place_cells(change, layout):
    """Intended place of each new cell: the centre of the existing pins it
    connects to, else of the new cells around it."""
    places = change.places
    readers = collections.defaultdict(list)
    for cell in change.cells:
        for pin, net in cell["connections"].items():
            if net[0] == "new" and net[1] not in cell["own"]:
                readers[net[1]].append(cell)
    for item in change.reconnections:
        if item["new"][0] == "new":
            readers[item["new"][1]].append(("existing", places.get(item["instance"])))
    fixed = {}
    for cell in change.cells:
        points = []
        for pin, net in cell["connections"].items():
            if net[0] == "layout":
                place = change.place_of_net(net[1])
                if place:
                    points.append(place)
        for net in sorted(cell["own"]):
            points += [reader[1] for reader in readers[net] if isinstance(reader, tuple) and reader[1]]
        if points:
            fixed[cell["name"]] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    neighbours = collections.defaultdict(set)
    for cell in change.cells:
        for pin, net in cell["connections"].items():
            if net[0] == "new" and net[1] in change.producer:
                other = change.producer[net[1]]
                if other is not cell:
                    neighbours[cell["name"]].add(other["name"])
                    neighbours[other["name"]].add(cell["name"])
    place = dict(fixed)
    for _ in range(50):
        moved = False
        for cell in change.cells:
            if cell["name"] in fixed:
                continue
            points = [place[name] for name in sorted(neighbours[cell["name"]]) if name in place]
            if points:
                new_place = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                if place.get(cell["name"]) is None or distance(place[cell["name"]], new_place) > 0.01:
                    place[cell["name"]] = new_place
                    moved = True
        if not moved:
            break
    for cell in change.cells:
        cell["place"] = place.get(cell["name"]) or cell.get("anchor")
        if cell["place"] is None:
            raise ChangeError(f"{cell['name']}: no place could be found")
    # The clock leaf of a new flop is that of the nearest flop of its module
    # on the same clock and clock gate, since a module can hold both clocks.
    for cell in change.cells:
        if cell["master"] != FLOP_CELL or "register" not in cell:
            continue
        root = cell["clock"]
        candidates = [layout.netlist.instances[index][0] for name, index in layout.registers.items()
                      if clock_root(layout, index) == root and layout.netlist.instances[index][0] in places]
        if not candidates:
            raise ChangeError(f"{cell['register']}: no layout flop is clocked by {root[1]}")
        in_module = [name for name in candidates if plain(name).startswith(cell["module"])]
        cell["clock_from"] = min(in_module or candidates, key=lambda name: (distance(places[name], cell["place"]), name))


# outputs

def write_tcl(path, change):
    new_nets = sorted({net[1] for cell in change.cells for net in cell["connections"].values() if net[0] == "new"})
    layout_nets = sorted({net_label(change, net) for cell in change.cells for net in cell["connections"].values()
                          if net[0] == "layout"} | {item["old"] for item in change.reconnections}
                         | {net_label(change, item["new"]) for item in change.reconnections if item["new"][0] == "layout"})
    lines = [
        "# generated by scripts/eco_cones.py: new cells and nets of the change, and",
        "# the changed endpoints moved onto them; edit the generator, not this file",
        "",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "set units [$block getDbUnitsPerMicron]",
        "set instances_before [llength [$block getInsts]]",
        "",
        "proc existing_net {name} {",
        "    set net [$::block findNet $name]",
        "    if {$net eq \"NULL\"} {",
        "        error \"no net $name\"",
        "    }",
        "    return $net",
        "}",
        "",
        "proc existing_inst {name} {",
        "    set inst [$::block findInst $name]",
        "    if {$inst eq \"NULL\"} {",
        "        error \"no instance $name\"",
        "    }",
        "    return $inst",
        "}",
        "",
        "proc pin_of {inst pin} {",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} {",
        "        error \"[$inst getName] has no pin $pin\"",
        "    }",
        "    return $iterm",
        "}",
        "",
        "# a new cell at its intended place, which legalization then settles",
        "proc new_cell {name master x y connections} {",
        "    set cell_master [$::db findMaster $master]",
        "    if {$cell_master eq \"NULL\"} {",
        "        error \"no cell $master\"",
        "    }",
        "    if {[$::block findInst $name] ne \"NULL\"} {",
        "        error \"instance $name exists already\"",
        "    }",
        "    set inst [odb::dbInst_create $::block $cell_master $name]",
        "    foreach {pin net} $connections {",
        "        [pin_of $inst $pin] connect [existing_net $net]",
        "    }",
        "    set x [expr {round($x * $::units - [$cell_master getWidth] / 2.0)}]",
        "    set y [expr {round($y * $::units - [$cell_master getHeight] / 2.0)}]",
        "    $inst setLocation $x $y",
        "    $inst setPlacementStatus PLACED",
        "}",
        "",
        "proc reconnect {inst_name pin old new} {",
        "    set iterm [pin_of [existing_inst $inst_name] $pin]",
        "    set net [$iterm getNet]",
        "    if {$net eq \"NULL\" || [$net getName] ne $old} {",
        "        error \"$inst_name/$pin is not on $old\"",
        "    }",
        "    $iterm disconnect",
        "    $iterm connect [existing_net $new]",
        "}",
        "",
        "# layout nets that the change reads",
        "foreach name {",
    ]
    lines += [f"    {tcl_word(name)}" for name in layout_nets]
    lines += [
        "} {",
        "    existing_net $name",
        "}",
        "",
        "# new nets",
        "foreach name {",
    ]
    lines += [f"    {tcl_word(name)}" for name in new_nets]
    lines += [
        "} {",
        "    if {[$block findNet $name] ne \"NULL\"} {",
        "        error \"net $name exists already\"",
        "    }",
        "    odb::dbNet_create $block $name",
        "}",
        "",
        "# new cells",
    ]
    for cell in change.cells:
        pairs = " ".join(f"{pin} {tcl_word(net_label(change, net))}" for pin, net in sorted(cell["connections"].items()))
        x, y = cell["place"]
        lines.append(f"new_cell {tcl_word(cell['name'])} {cell['master']} {x:.3f} {y:.3f} {{{pairs}}}")
    lines += ["", "# changed endpoints"]
    for item in change.reconnections:
        lines.append(f"reconnect {tcl_word(item['instance'])} {item['pin']} {tcl_word(item['old'])} "
                     f"{tcl_word(net_label(change, item['new']))}")
    lines += [
        "",
        f"set expected [expr {{$instances_before + {len(change.cells)}}}]",
        "if {[llength [$block getInsts]] != $expected} {",
        "    error \"[llength [$block getInsts]] instances after the change, not $expected\"",
        "}",
        f"puts \"change: {len(change.cells)} new cells, {len(new_nets)} new nets, "
        f"{len(change.reconnections)} endpoint pins reconnected\"",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_tsv(path, change):
    header = ["record", "name", "type", "x_um", "y_um", "endpoints", "inputs", "outputs", "old_net", "new_net", "note"]
    rows = []
    for cell in change.cells:
        inputs = []
        outputs = []
        for pin, net in sorted(cell["connections"].items()):
            origin = "layout" if net[0] == "layout" else "new"
            own = net[0] == "new" and net[1] in cell["own"]
            (outputs if own else inputs).append(f"{pin}={net_label(change, net)}:{origin}")
        note = []
        if cell["master"] == FLOP_CELL and "register" in cell:
            clock = cell["clock"]
            note.append(f"clock from {cell['clock_from']} ({clock[1]}{', inverted' if clock[2] else ''}); "
                        "SE and SI for the scan stitch")
        if cell.get("origin") and cell["master"] != FLOP_CELL:
            note.append(f"copy of {cell['origin']}")
        if cell.get("resubstitutes"):
            note.append(f"two-input gate for {cell['resubstitutes']}")
        if cell.get("keeps"):
            note.append(f"keeps the old net where {cell['keeps']}")
        rows.append(["cell", cell["name"], cell["master"], f"{cell['place'][0]:.3f}", f"{cell['place'][1]:.3f}",
                     ",".join(sorted(endpoint.split(" ", 1)[1] for endpoint in cell["endpoints"])),
                     " ".join(inputs), " ".join(outputs), "", "", "; ".join(note)])
    for item in change.reconnections:
        fixes = ",".join(endpoint.split(" ", 1)[1] for endpoint in item.get("fixes", [item["endpoint"]]))
        note = ""
        if "patch" in item:
            patch = item["patch"]
            note = (f"patch point {patch['net']}, old driver {patch['driver']} ({patch['driver_cell']}) left unread, "
                    f"{len(patch['loads'])} loads moved")
        rows.append(["pin", f"{item['instance']}/{item['pin']}", "", "", "", fixes,
                     "", "", item["old"], net_label(change, item["new"]), note])
    with open(path, "w") as out:
        out.write("# generated by scripts/eco_cones.py\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def dead_after(change):
    """Layout cells whose outputs are all unread once the endpoints move."""
    netlist = change.layout.netlist
    loads = [len(items) for items in netlist.loads]
    for net in netlist.output_ports.values():
        loads[net] += 1
    for cell in change.cells:
        for net in cell["connections"].values():
            if net[0] == "layout":
                loads[net[1]] += 1
    for item in change.reconnections:
        if item["new"][0] == "layout":
            loads[item["new"][1]] += 1
    before = {net for net, count in enumerate(loads) if count == 0}
    dead = []
    stack = [netlist.net_index[item["old"]] for item in change.reconnections]
    for net in stack:
        loads[net] -= 1
    seen = set()
    while stack:
        net = stack.pop()
        if loads[net] > 0 or net in before or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver[net]
        if driver is None or driver[0] in ("port", "constant"):
            continue
        index = driver[0]
        cell = netlist.cell_of(index)
        if cell is None or cell.kind not in ("logic",):
            continue
        outputs = [netlist.instances[index][2][pin] for pin in cell.output_pins() if pin in netlist.instances[index][2]]
        if any(loads[out] > 0 for out in outputs):
            continue
        dead.append(netlist.instances[index][0])
        for pin in cell.input_pins():
            if pin in netlist.instances[index][2]:
                input_net = netlist.instances[index][2][pin]
                loads[input_net] -= 1
                stack.append(input_net)
    return dead


def bus_groups(names):
    """Names grouped by bus, as NAME[count] for several bits."""
    groups = collections.defaultdict(list)
    for name in names:
        groups[re.sub(r"\[\d+\]$", "", name)].append(name)
    return ", ".join(bits[0] if len(bits) == 1 else f"{name}[{len(bits)} bits]" for name, bits in sorted(groups.items()))


def cell_depths(change):
    """Logic depth of every new cell, counted from the layout nets and the
    new registers."""
    depth = {}
    producer = change.producer
    for cell in change.cells:
        stack = [cell]
        while stack:
            current = stack[-1]
            if current["name"] in depth:
                stack.pop()
                continue
            if current["master"] == FLOP_CELL:
                depth[current["name"]] = 0
                stack.pop()
                continue
            inputs = [producer[net[1]] for net in current["connections"].values()
                      if net[0] == "new" and net[1] not in current["own"] and net[1] in producer]
            waiting = [other for other in inputs if other["name"] not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current["name"]] = 1 + max((depth[other["name"]] for other in inputs), default=0)
            stack.pop()
    return depth


def cone_groups(change, endpoints):
    """Endpoints joined by the copied cells they share."""
    parent = {name: name for name in endpoints}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for cell in change.cells:
        if cell["master"] == FLOP_CELL:
            continue
        served = sorted(name for name in cell["endpoints"] if name in parent)
        for name in served[1:]:
            parent[root(name)] = root(served[0])
    groups = collections.defaultdict(list)
    for name in endpoints:
        groups[root(name)].append(name)
    result = []
    for members in groups.values():
        members = set(members)
        cells = [cell for cell in change.cells if cell["master"] != FLOP_CELL and cell["endpoints"] & members]
        result.append((sorted(members), cells))
    return sorted(result, key=lambda group: (-len(group[1]), group[0]))


def describe_cells(change, cells, depth):
    """Where the copied logic of a group starts to differ from the layout:
    the registers and ports that its first copied gates read, and those
    that the layout nets at its edge depend on."""
    new = change.new
    first = set()
    for cell in cells:
        if depth[cell["name"]] != 1 or cell.get("origin_name") is None:
            continue
        index = new.netlist.instance_index[cell["origin_name"]]
        for pin in new.netlist.cell_of(index).output_pins():
            net = new.netlist.instances[index][2].get(pin)
            found = support(new, net, 64) if net is not None else None
            if found is not None:
                first |= {key[1] for key in found if key[0] in ("register", "port")}
    edge = {net[1] for cell in cells for net in cell["connections"].values() if net[0] == "layout"}
    sources = set()
    for net in edge:
        found = support(change.layout, net, 64)
        if found is not None:
            sources |= {key[1] for key in found if key[0] in ("register", "port")}
    producer = change.producer
    registers = {producer[net[1]]["register"] for cell in cells for net in cell["connections"].values()
                 if net[0] == "new" and net[1] in producer and producer[net[1]]["master"] == FLOP_CELL}
    return bus_groups(first), len(edge), bus_groups(sources), bus_groups(registers)


def write_summary(path, change, changed, added, dead_registers, run_times, inputs, large):
    types = collections.Counter(cell["master"] for cell in change.cells)
    cones = collections.Counter()
    for cell in change.cells:
        if cell["master"] == FLOP_CELL:
            continue
        for endpoint in cell["endpoints"]:
            cones[endpoint] += 1
    dead_cells = dead_after(change)
    layout_inputs = sum(1 for cell in change.cells for net in cell["connections"].values() if net[0] == "layout")
    lines = ["generated by scripts/eco_cones.py", ""]
    lines += [f"{name}: {value}" for name, value in inputs]
    lines += [
        "",
        f"changed endpoints: {len(changed)}",
        f"new registers: {len(added)}",
        f"new cells: {len(change.cells)}",
        f"copied gates: {sum(1 for cell in change.cells if cell.get('origin') and cell['master'] != FLOP_CELL)}",
        f"two-input gates on existing nets, in place of copied cones: "
        f"{sum(1 for cell in change.cells if cell.get('resubstitutes'))}",
        f"selects that keep an endpoint's old net where one source holds a value: "
        f"{sum(1 for cell in change.cells if cell.get('keeps'))}",
        f"inverters on complemented layout nets: {len(change.inverters)}",
        f"new tie cells: {len(change.ties)}",
        f"patch points on internal layout nets: {len(change.rectifier.patches)}, fixing "
        f"{len(change.rectifier.fixed)} changed endpoints",
        f"reconnected endpoint pins: {sum(1 for item in change.reconnections if 'patch' not in item)}",
        f"reconnected load pins of patch points: {sum(1 for item in change.reconnections if 'patch' in item)}",
        f"connections to existing layout nets: {layout_inputs}",
        f"layout registers that the new synthesis lacks: {len(dead_registers['dead'])} dead, "
        f"{len(dead_registers['spare'])} spare (tied data input), all left in place",
        f"layout cells left unread by the change (left in place, dead): {len(dead_cells)}",
        f"endpoints compared: {change.compared}, {change.exact} by BDD and {change.compared - change.exact} "
        "by simulation alone",
        f"nets without a BDD, walked through because simulation alone could not match them: {len(set(change.weak))}",
        "",
        "new cells by type:",
    ]
    lines += [f"  {master}: {count}" for master, count in sorted(types.items())]
    depth = cell_depths(change)
    lines += ["", "cones (new cells, shared ones included, and logic depth):"]
    for name in changed + added:
        cells = [cell for cell in change.cells if name in cell["endpoints"] and cell["master"] != FLOP_CELL]
        deepest = max((depth[cell["name"]] for cell in cells), default=0)
        lines.append(f"  {'new ' if name in added else ''}{name}: {len(cells)} cells, depth {deepest}")
    lines += ["", f"groups of endpoints that share new cells, from {large} cells:"]
    for members, cells in cone_groups(change, changed + added):
        if len(cells) < large:
            continue
        first, edge, sources, registers = describe_cells(change, cells, depth)
        names = bus_groups(name.split(" ", 1)[1] for name in members)
        lines.append(f"  {len(cells)} cells, depth {max(depth[cell['name']] for cell in cells)}, "
                     f"{edge} layout nets read, for {names}")
        lines.append(f"    first copied gates read: {first or 'no register'}")
        lines.append(f"    layout nets read depend on: {sources or 'no register'}")
        if registers:
            lines.append(f"    new registers read: {registers}")
    patches = change.rectifier.patches
    if patches:
        lines += ["", "patch points (layout net, its old driver, new cells, the new synthesis's net, check, "
                      "changed endpoints fixed):"]
        for patch in patches:
            origin = change.new.netlist.net_names[patch["origin"]]
            lines.append(f"  {patch['net']}: {patch['driver']} ({patch['driver_cell']}), {patch['cells']} cells, "
                         f"{'complement of ' if patch['inverted'] else ''}{origin}, {patch['check']}, "
                         f"{len(patch['loads'])} loads moved, fixes "
                         f"{bus_groups(name.split(' ', 1)[1] for name in patch['fixes'])}")
    if cones:
        largest, size = max(cones.items(), key=lambda item: (item[1], item[0]))
        lines += ["", f"largest cone: {largest} with {size} cells"]
    lines += ["", "dead layout registers:"]
    lines += [f"  {name}" for name in dead_registers["dead"]]
    lines += ["", "dead layout cells:"]
    lines += [f"  {name}" for name in sorted(dead_cells)]
    if change.weak:
        lines += ["", "nets of the new synthesis with a rare value, walked through:"]
        lines += [f"  {name}" for name in sorted(set(change.weak))]
    lines += ["", "run times:"]
    lines += [f"  {name}: {seconds:.1f} s" for name, seconds in run_times]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lines


def compare(new, layout, words, bdds, log):
    timer = time.time()
    values, new_endpoints, layout_endpoints, differ, exact, _ = evaluate_both(new, layout, words, bdds, log, False)
    missing = sorted(name for name in new_endpoints if name not in layout_endpoints)
    extra = sorted(name for name in layout_endpoints if name not in new_endpoints)
    log(f"endpoints of the new synthesis: {len(new_endpoints)}, of the layout: {len(layout_endpoints)}")
    for name in differ:
        log(f"differs: {name}")
    for name in missing:
        log(f"missing from the layout: {name}")
    log(f"only in the layout: {len(extra)}" + (" (" + ", ".join(extra[:8]) + (" ..." if len(extra) > 8 else "") + ")" if extra else ""))
    log(f"compare: {len(differ)} differ, {len(missing)} missing, {time.time() - timer:.1f} s")
    return not differ and not missing


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of a new synthesis copied onto the layout netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist")
    parser.add_argument("--new", required=True, help="the new synthesis")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for distances")
    parser.add_argument("--out", help="folder for change.tcl, change.tsv and summary.txt")
    parser.add_argument("--compare", action="store_true", help="only compare the endpoints")
    parser.add_argument("--liberty", nargs="*", default=os.environ.get("LAYOUT_LIBS", "").split())
    parser.add_argument("--lef", nargs="*", default=os.environ.get("LAYOUT_LEFS", "").split())
    parser.add_argument("--bits", type=int, default=4096, help="random bits per phase, a multiple of 8")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--constant", action="append", default=["scan_en=0"],
                        help="input port held constant, as PORT=VALUE")
    parser.add_argument("--scan-port", action="append", default=["scan_in", "scan_out", "scan_en"],
                        help="scan port, not an endpoint and never logic")
    parser.add_argument("--gate-budget", type=int, default=1000,
                        help="new BDD nodes that one gate may add before its net is left to simulation")
    parser.add_argument("--node-limit", type=int, default=6000000, help="BDD nodes in all")
    parser.add_argument("--copy-only", action="store_true",
                        help="copy every unmatched gate, with no new two-input gates on existing nets")
    parser.add_argument("--no-rectify", action="store_true",
                        help="copy the changed endpoints' cones only, with no patch points on internal nets")
    parser.add_argument("--rectify-candidates", type=int, default=3000,
                        help="stale layout nets tried as patch points at most")
    parser.add_argument("--rectify-seconds", type=float, default=300.0,
                        help="time for the search of patch points")
    parser.add_argument("--rectify-choices", type=int, default=12,
                        help="functions of the new synthesis costed for each patch point")
    parser.add_argument("--large", type=int, default=20,
                        help="cones of at least this many cells are described in the summary")
    parser.add_argument("--tie-reach", type=float, default=20.0,
                        help="largest distance in um to an existing tie cell, else a new one is added")
    args = parser.parse_args()
    if not args.liberty:
        parser.error("no Liberty files: give --liberty or set LAYOUT_LIBS")
    if args.bits % 8:
        parser.error("--bits must be a multiple of 8")
    if not args.compare and not (args.def_file and args.out and args.lef):
        parser.error("a change needs --def, --out and --lef (or LAYOUT_LEFS)")

    messages = []

    def log(text):
        print(text, flush=True)
        messages.append(text)

    run_times = []
    start = time.time()
    cells = read_liberty(args.liberty)
    run_times.append(("Liberty", time.time() - start))
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    timer = time.time()
    new = Design(Netlist(args.new, cells), constants, args.scan_port)
    layout = Design(Netlist(args.layout, cells), constants, args.scan_port)
    run_times.append(("netlists", time.time() - timer))
    log(f"new synthesis: {len(new.netlist.instances)} cells, {len(new.registers)} registers; "
        f"layout: {len(layout.netlist.instances)} cells, {len(layout.registers)} registers")
    words = Words(args.bits, args.seed)
    bdds = Bdd(variable_order(new), args.gate_budget, args.node_limit)

    if args.compare:
        same = compare(new, layout, words, bdds, log)
        log(f"total {time.time() - start:.1f} s")
        sys.exit(0 if same else 1)

    timer = time.time()
    sizes = read_lef_sizes(args.lef)
    places, pins = read_def_places(args.def_file, sizes)
    missing = [name for name, cell_name, connections in layout.netlist.instances
               if cell_name != "assign" and name not in places]
    if missing:
        raise ChangeError(f"{len(missing)} layout cells have no place in the DEF, such as {missing[0]}")
    run_times.append(("DEF", time.time() - timer))
    timer = time.time()
    rectify = None if args.no_rectify else (args.rectify_candidates, args.rectify_seconds, args.rectify_choices)
    change, changed, added, dead = build_change(new, layout, words, bdds, places, pins, args.tie_reach,
                                                not args.copy_only, rectify, log)
    run_times.append(("simulation and cones", time.time() - timer))
    os.makedirs(args.out, exist_ok=True)
    write_tcl(os.path.join(args.out, "change.tcl"), change)
    write_tsv(os.path.join(args.out, "change.tsv"), change)
    run_times.append(("total", time.time() - start))
    inputs = [("layout netlist", args.layout), ("layout DEF", args.def_file), ("new synthesis", args.new),
              ("random bits", f"{args.bits} in each of {len(PHASES)} phases, seed {args.seed}")]
    for line in write_summary(os.path.join(args.out, "summary.txt"), change, changed, added, dead, run_times, inputs,
                              args.large)[2:]:
        if line.startswith("  ") and len(messages) > 400:
            continue
        print(line)


def run():
    try:
        main()
    except ChangeError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        run.status = 2
    except SystemExit as error:
        run.status = error.code if isinstance(error.code, int) else 1
    except BaseException:
        import traceback
        traceback.print_exc()
        run.status = 3


if __name__ == "__main__":
    # BDD operations recurse once per variable on a path, so the work runs in
    # a thread with a large stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 30)
    run.status = 0
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(run.status)
