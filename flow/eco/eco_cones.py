#!/usr/bin/env python3
"""Functional ECO: find the registers whose next state changed, and the gates that bring it.

The script reads two flat gate netlists of one design: the start (the routed layout's netlist)
and the target (the patched RTL, synthesized). It simulates both on random patterns, with every
register's state, every input port and every macro output as a shared free variable named by
its instance, port or pin, and compares them point by point:

- each register's next state (its Liberty next_state function on its input nets, scan held off),
- each clock gate's enable,
- each macro input pin, and each output port.

A point whose patterns differ has changed. For each changed point the script walks the target's
fan-in cone back from the point and copies each gate whose output matches no net of the start;
it stops at a start net with the same patterns, preferring one that the start's own cone of the
point used. Random patterns find cut points, they prove nothing: the sign-off's equivalence
check proves the patched layout against the target netlist.

With --patch it writes the edit as lines that the layout stage reads:

    cell NAME MASTER          a new cell
    net NAME                  a new net
    pin CELL PIN NET          a pin of a new cell on a new or start net
    point INSTANCE PIN NET    a changed point's pin moved to a new net
    late NET                  a start net whose path runs on through the patch into a point
    copies NET NET...         nets that carry a start net through buffers alone

With --expect-equal it checks that no point differs (the patched layout against the target)
and exits 1 otherwise. Names are given without Verilog's escapes.
"""

import argparse
import gzip
import hashlib
import itertools
import json
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64  # 64-bit words of patterns: 4,096 patterns a net

# --------------------------------------------------------------------------------------------
# Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> function text
        self.state = None  # (variable, inverted variable, next_state text) of a flop
        self.clock = None  # clock pin of a flop
        self.gate = False  # an integrated clock gate
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        macro = "fakeregfile" in path or "acq_accum" in path
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.macro = macro
            cell.gate = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                kind = direction.group(1)
                names = [pin.group(2)]
                if pin.group(1) == "bus":
                    names = [pin.group(2)]  # buses are expanded from the netlist
                for pin_name in names:
                    if kind == "input":
                        cell.inputs.append(pin_name)
                    elif kind == "output":
                        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                        cell.outputs[pin_name] = function.group(1) if function else None
            flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = group_body(body, flop.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell.state = (flop.group(1), flop.group(2), next_state)
                cell.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            cells[name] = cell
    return cells


def group_body(text, brace):
    """Text of the group whose opening brace is at index brace."""
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


# Boolean functions of Liberty, compiled to numpy expressions
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {text}")
            return value
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        return f"v[{token!r}]"

    expression = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"bad function {text}")
    return eval(f"lambda v: {expression}", {"ZERO": np.zeros(WORDS, np.uint64), "ONE": ~np.zeros(WORDS, np.uint64)})


# --------------------------------------------------------------------------------------------
# Netlists


class Netlist:
    def __init__(self):
        self.ports = {}  # bit name -> direction
        self.instances = {}  # name -> (master, {pin bit: net})
        self.alias = {}  # net -> net it equals (assign)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|\[\d+:\d+\]|[(){},;.=:]|\S")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    buses = {}
    statements = text.split(";")
    for statement in statements:
        words = TOKEN.findall(statement)
        if not words:
            continue
        head = words[0]
        if head == "module":
            continue
        if head in ("endmodule",):
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0].startswith("["):
                high, low = map(int, rest[0][1:-1].split(":"))
                width = (high, low)
                rest = rest[1:]
            for word in rest:
                if word == ",":
                    continue
                name = unescape(word)
                if width:
                    buses[name] = width
                if head != "wire":
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{bit}]"] = head
                    else:
                        netlist.ports[name] = head
            continue
        if head == "assign":
            equal = words.index("=")
            left = bits_of(words[1:equal], buses)
            right = bits_of(words[equal + 1:], buses)
            for target, source in zip(left, right):
                netlist.alias[target] = source
            continue
        if head.startswith("endmodule"):
            continue
        # an instance: MASTER NAME ( .PIN(net), ... )
        if len(words) < 3 or words[2] != "(":
            raise ValueError(f"unread statement in {path}: {' '.join(words[:8])}")
        master = words[0]
        name = unescape(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                if words[index + 2] != "(":
                    raise ValueError(f"unread pin of {name} in {path}")
                depth = 1
                end = index + 3
                while depth:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                    end += 1
                connection = bits_of(words[index + 3:end - 1], buses)
                if len(connection) == 1:
                    pins[pin] = connection[0]
                else:
                    width = len(connection)
                    for offset, net in enumerate(connection):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                index = end
            else:
                index += 1
        netlist.instances[name] = (master, pins)
    return netlist


def bits_of(words, buses):
    """Bit nets of a connection: a net, a bus, a bit, a constant or a concatenation."""
    words = [word for word in words if word not in ("{", "}", ",")]
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = value[0]
            digits = value[1:]
            number = int(digits, 16 if base == "h" else 2)
            for bit in range(int(size) - 1, -1, -1):
                bits.append("1'b1" if (number >> bit) & 1 else "1'b0")
        elif word == "(" or word == ")":
            pass
        else:
            name = unescape(word)
            if index + 1 < len(words) and words[index + 1].startswith("[") and ":" in words[index + 1]:
                high, low = map(int, words[index + 1][1:-1].split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            elif name in buses:
                high, low = buses[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        index += 1
    return bits


# --------------------------------------------------------------------------------------------
# Simulation


# Each word of patterns has a density of ones, drawn for each bus (the variables whose names
# differ only in their indices) from a few values, so that a wide term (a 32-bit threshold at
# zero, say) meets its other operands at one in the same patterns.
DENSITIES = np.array([0.5, 0.001, 0.999, 0.05, 0.95])
BIT_WEIGHTS = np.uint64(1) << np.arange(64, dtype=np.uint64)


def generator_of(text):
    digest = hashlib.sha256(text.encode()).digest()
    return np.random.default_rng(int.from_bytes(digest[:8], "little"))


def free_value(key, seed, uniform=False):
    group = re.sub(r"\[\d+\]|\$.*$", "", key)
    if uniform:
        densities = np.full(WORDS, 0.5)
    else:
        densities = generator_of(f"{seed}:group:{group}").choice(DENSITIES, size=WORDS)
    ones = generator_of(f"{seed}:{key}").random((WORDS, 64)) < densities[:, None]
    return (ones.astype(np.uint64) * BIT_WEIGHTS).sum(axis=1, dtype=np.uint64)


class Design:
    """A netlist with its cells' functions, simulated on shared free variables."""

    def __init__(self, netlist, cells, held, seed):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.seed = seed
        self.driver = {}  # net -> (instance, pin)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.functions = {}
        self.values = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                net = self.resolve(net)
                if base in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown - {m for m in unknown if m.startswith(("TAPCELL", "FILLER", "DECAP"))}:
            raise ValueError(f"cells without a Liberty view: {sorted(unknown)[:10]}")
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.loads[self.resolve(port)].append(("<port>", port))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias:
            net = self.netlist.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        return net

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = compile_function(text)
        return self.functions[text]

    def value(self, net):
        """Patterns of a net, evaluated on demand without recursion."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = [net_in for net_in in self.inputs_of(current) if net_in not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError("combinational loop")
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        if net in ("1'b0", "1'b1") or net not in self.driver:
            return []
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.state or cell.gate or cell.macro:
            return []
        return [self.resolve(pins[name]) for name in cell.inputs if name in pins]

    def evaluate(self, net):
        if net == "1'b0":
            return np.zeros(WORDS, np.uint64)
        if net == "1'b1":
            return ~np.zeros(WORDS, np.uint64)
        if net not in self.driver:
            if net in self.held:
                return ~np.zeros(WORDS, np.uint64) if self.held[net] else np.zeros(WORDS, np.uint64)
            if self.netlist.ports.get(net) == "input":
                return free_value(f"port:{net}", self.seed, self.uniform)
            return free_value(f"undriven:{net}", self.seed, self.uniform)
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.macro:
            return free_value(f"macro:{instance}/{pin}", self.seed, self.uniform)
        if cell.gate:
            return free_value(f"gate:{instance}", self.seed, self.uniform)
        if cell.state:
            state = free_value(f"state:{instance}", self.seed, self.uniform)
            variables = {cell.state[0]: state, cell.state[1]: ~state}
            return self.function(cell.outputs[pin])(variables)
        variables = {name: self.values[self.resolve(pins[name])] for name in cell.inputs if name in pins}
        return self.function(cell.outputs[pin])(variables)

    def points(self):
        """Compared points: name -> (patterns, instance, pins and their nets)."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or (self.excluded and self.excluded.match(name)):
                continue
            if cell.state:
                variables = {}
                for pin in cell.inputs:
                    if pin in pins:
                        variables[pin] = self.value(pins[pin])
                    else:
                        variables[pin] = np.zeros(WORDS, np.uint64)
                for pin, level in self.held_pins.items():
                    if pin in variables:
                        variables[pin] = ~np.zeros(WORDS, np.uint64) if level else np.zeros(WORDS, np.uint64)
                used = [pin for pin in re.findall(r"[A-Za-z_]\w*", cell.state[2]) if pin in pins and pin not in self.held_pins]
                points[f"register {name}"] = (self.function(cell.state[2])(variables), name,
                                              {pin: self.resolve(pins[pin]) for pin in used})
            elif cell.gate:
                points[f"gate {name}"] = (self.value(pins["ENA"]), name, {"ENA": self.resolve(pins["ENA"])})
            elif cell.macro:
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.outputs or pin.split("[")[0] in ("rclk", "wclk"):
                        continue
                    points[f"macro {name}/{pin}"] = (self.value(net), name, {pin: self.resolve(net)})
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[f"port {port}"] = (self.value(port), "<port>", {port: self.resolve(port)})
        return points

    held_pins = {"SE": 0}
    excluded = None
    uniform = False

    def cone(self, nets):
        """Nets of the combinational fan-in of the given nets."""
        seen = set()
        stack = list(nets)
        while stack:
            net = self.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            stack.extend(self.inputs_of(net))
        return seen


def signature(patterns):
    return patterns.tobytes()


# --------------------------------------------------------------------------------------------
# The patch


class Copier:
    """Copies target gates into the start, cut at start nets with the same patterns."""

    buffers = re.compile(r"^(BUF|HB\d|INV)")

    def __init__(self, start, target):
        self.start = start
        self.target = target
        # every driven net of the start, by its patterns
        self.index = defaultdict(list)
        for net, (instance, _) in start.driver.items():
            if start.excluded and start.excluded.match(instance):
                continue
            self.index[signature(start.value(net))].append(net)
        for port, direction in start.netlist.ports.items():
            if direction == "input" and port not in start.held:
                self.index[signature(start.value(port))].append(port)
        for constant in ("1'b0", "1'b1"):
            self.index[signature(start.value(constant))].insert(0, constant)
        self.cells, self.nets, self.pins, self.moves = [], [], [], []
        self.late = []  # start nets that run on into a point through the patch
        self.mapped = {}
        self.counter = 0

    def rank(self, net, preferred):
        driver = self.start.driver.get(net)
        master = self.start.netlist.instances[driver[0]][0] if driver else ""
        return (net not in preferred, bool(self.buffers.match(master)), len(self.start.loads.get(net, [])), net)

    def new_name(self, stem):
        self.counter += 1
        return f"{stem}_{self.counter}"

    def add_cell(self, stem, master, inputs, outputs, source):
        """A new cell with its input pins on the given nets and a new net on each output pin."""
        name = self.new_name(stem)
        self.cells.append((name, master, source))
        results = {}
        for pin in outputs:
            net = f"{name}_{pin}"
            self.nets.append(net)
            self.pins.append((name, pin, net))
            results[pin] = net
        for pin, net in inputs.items():
            self.pins.append((name, pin, net))
        return results

    def map_net(self, net, preferred):
        """A start net that carries the target net's patterns, copying gates where none does."""
        target = self.target
        net = target.resolve(net)
        if net in self.mapped:
            return self.mapped[net]
        candidates = self.index.get(signature(target.value(net)))
        if candidates:
            chosen = min(candidates, key=lambda name: self.rank(name, preferred))
            if chosen in ("1'b0", "1'b1"):
                raise ValueError(f"the patch needs a constant on {net}; tie cells are not made")
            self.mapped[net] = chosen
            return chosen
        if net not in target.driver:
            raise ValueError(f"target net {net} matches no start net and has no driver")
        instance, _ = target.driver[net]
        master, instance_pins = target.netlist.instances[instance]
        cell = target.cells[master]
        if cell.state or cell.gate or cell.macro:
            raise ValueError(f"target net {net} comes from {instance}, which matches nothing in the start")
        name = self.new_name("eco")
        self.cells.append((name, master, instance))
        for pin, pin_net in instance_pins.items():
            if pin in cell.outputs:
                new_net = f"{name}_{pin}"
                self.mapped[target.resolve(pin_net)] = new_net
                self.nets.append(new_net)
                self.pins.append((name, pin, new_net))
        for pin in cell.inputs:
            if pin in instance_pins:
                self.pins.append((name, pin, self.map_net(instance_pins[pin], preferred)))
        return self.mapped[net]

    def copy_registers(self, names):
        """Bring in registers that only the target has, under their own names, with the gates of
        their inputs. Each takes the clock tree's leaf net that most of the start registers
        feeding its new gates are on."""
        start, target = self.start, self.target
        # output nets first, so that a register's own feedback finds them
        for name in names:
            master, pins = target.netlist.instances[name]
            cell = target.cells[master]
            for pin in cell.outputs:
                if pin in pins:
                    new_net = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', name)}_{pin}"
                    self.mapped[target.resolve(pins[pin])] = new_net
                    self.nets.append(new_net)
                    self.pins.append((name, pin, new_net))
            self.cells.append((name, master, name))
        for name in names:
            master, pins = target.netlist.instances[name]
            cell = target.cells[master]
            first_pin = len(self.pins)
            for pin in cell.inputs:
                if pin in pins and pin != cell.clock:
                    self.pins.append((name, pin, self.map_net(pins[pin], set())))
            # a leaf of the target register's own clock: the clock net that most of the start
            # registers feeding the new gates are on, among those with that clock's patterns
            clock = signature(target.value(pins[cell.clock]))
            clocks = defaultdict(int)
            for _, _, net in self.pins[first_pin:]:
                driver = start.driver.get(net)
                if driver:
                    driver_master, driver_pins = start.netlist.instances[driver[0]]
                    driver_cell = start.cells[driver_master]
                    if driver_cell.state:
                        leaf = start.resolve(driver_pins[driver_cell.clock])
                        if signature(start.value(leaf)) == clock:
                            clocks[leaf] += 1
            if not clocks:
                raise ValueError(f"{name}: no start register on its clock feeds it, so no clock net to take")
            clock_net = max(clocks, key=lambda net: (clocks[net], net))
            print(f"eco_cones: new register {name} ({master}) on clock net {clock_net}, "
                  f"that of {clocks[clock_net]} of the registers that feed it")
            if cell.clock in pins:
                self.pins.append((name, cell.clock, clock_net))

    def copy_points(self, changed):
        """Copy the target's gates behind each changed point."""
        for name, (_, start_instance, start_pins), (_, target_instance, target_pins) in changed:
            if target_instance == "<port>":
                raise ValueError(f"{name}: an output port changed, which this ECO does not handle")
            preferred = self.start.cone(start_pins.values())
            for pin, net in target_pins.items():
                new_net = self.map_net(net, preferred)
                if start_pins.get(pin) != new_net:
                    self.moves.append((start_instance, pin, new_net))


def levels_of(design):
    """Logic depth of each driven net from the registers, ports and macros."""
    levels = {}
    for net in design.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            inputs = design.inputs_of(current)
            missing = [name for name in inputs if name not in levels and name in design.driver]
            if missing:
                stack.extend(missing)
                continue
            levels[current] = 1 + max([levels.get(name, 0) for name in inputs], default=-1)
            stack.pop()
    return levels


def fanout_order(design, net):
    """Nets in the combinational fan-out of a net, in an order that evaluates inputs first."""
    order, seen = [], set()
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        stack.append((current, True))
        for instance, pin in design.loads.get(current, []):
            if instance == "<port>":
                continue
            master, pins = design.netlist.instances[instance]
            cell = design.cells[master]
            if cell.state or cell.gate or cell.macro:
                continue
            for out_pin in cell.outputs:
                if out_pin in pins:
                    stack.append((design.resolve(pins[out_pin]), False))
    order.reverse()
    return order


def rectify(copier, changed, start_points, target_points, term_register):
    """Gate start nets with a register's bit, so that the changed points take the target's function.

    The term is the stored bit of the target register term_register, which must have a QN
    output; the copier brings it in first if the start lacks it. A start net X qualifies at the
    loads of X that lie in the changed points' cones when X AND term there (or X OR NOT term)
    makes each point whose patterns move equal the target, and moves no other point. Greedily,
    the net that mends the most changed points comes first, and the shallowest among equals.
    """
    start, target = copier.start, copier.target
    if term_register not in target.netlist.instances:
        raise ValueError(f"no register {term_register} in the target")
    master, pins = target.netlist.instances[term_register]
    cell = target.cells[master]
    if not cell.state or cell.outputs.get("QN") != cell.state[0]:
        raise ValueError(f"{term_register}: the term needs a flop with QN as its state")
    term = ~target.value(pins["QN"])
    term_inverted_net = copier.map_net(pins["QN"], set())

    levels = levels_of(start)
    point_of_pin = {}
    for name, (patterns, instance, pins) in start_points.items():
        for pin, net in pins.items():
            point_of_pin.setdefault(net, []).append(name)
    pending = {name for name, _, _ in changed}
    candidates = set()
    for name, (_, _, start_pins), _ in changed:
        candidates |= start.cone(start_pins.values())
    candidates = sorted(net for net in candidates if net in start.driver)

    def point_patterns(name, values):
        patterns, instance, pins = start_points[name]
        if instance == "<port>":
            return values.get(next(iter(pins.values())), patterns)
        master, instance_pins = start.netlist.instances[instance]
        cell = start.cells[master]
        if cell.state:
            variables = {}
            for pin in cell.inputs:
                net = start.resolve(instance_pins[pin]) if pin in instance_pins else None
                variables[pin] = values.get(net, start.value(net)) if net else np.zeros(WORDS, np.uint64)
            for pin, level in start.held_pins.items():
                if pin in variables:
                    variables[pin] = ~np.zeros(WORDS, np.uint64) if level else np.zeros(WORDS, np.uint64)
            return start.function(cell.state[2])(variables)
        net = next(iter(pins.values()))
        return values.get(net, patterns)

    changed_instances = {start_points[name][1] for name in pending}
    cone_nets = set(candidates)

    def loads_in_cones(net):
        """The loads of a net that lie in the cones of the changed points. A register, clock
        gate or macro takes the gated net only at a pin that the target's instance of the same
        name has too, so that scan inputs, which the target lacks, keep their chain."""
        loads = []
        for instance, pin in start.loads.get(net, []):
            if instance == "<port>":
                continue
            master, pins = start.netlist.instances[instance]
            cell = start.cells[master]
            if cell.state or cell.gate or cell.macro:
                target_instance = target.netlist.instances.get(instance)
                if instance not in changed_instances or target_instance is None or pin not in target_instance[1]:
                    continue
                loads.append((instance, pin))
            elif any(start.resolve(pins[out]) in cone_nets for out in cell.outputs if out in pins):
                loads.append((instance, pin))
        return loads

    def trial(net, loads, mode):
        """Points that gating the net at the given loads moves, or None if one then differs from
        the target. Mode "and" gives the loads the net AND the term, "or" the net OR NOT term."""
        gated = start.value(net) & term if mode == "and" else start.value(net) | ~term
        values = {}
        seeds = []
        for instance, pin in loads:
            master, pins = start.netlist.instances[instance]
            cell = start.cells[master]
            if cell.state or cell.gate or cell.macro:
                continue
            seeds.extend(start.resolve(pins[out]) for out in cell.outputs if out in pins)
        order = []
        seen = set()
        for seed in seeds:
            for current in fanout_order(start, seed):
                if current not in seen:
                    seen.add(current)
                    order.append(current)
        # evaluate in depth order, so that each net's inputs come first
        order.sort(key=lambda name: levels.get(name, 0))
        load_pins = set(loads)
        for current in order:
            instance, pin = start.driver[current]
            master, pins = start.netlist.instances[instance]
            cell = start.cells[master]
            variables = {}
            for name in cell.inputs:
                if name in pins:
                    if (instance, name) in load_pins:
                        variables[name] = gated
                        continue
                    source = start.resolve(pins[name])
                    variables[name] = values[source] if source in values else start.value(source)
            values[current] = start.function(cell.outputs[pin])(variables)
        moved = []
        touched_points = set()
        for current in values:
            touched_points.update(point_of_pin.get(current, []))
        for instance, pin in loads:
            touched_points.update(point for point in point_of_pin.get(net, []) if start_points[point][1] == instance)
        for name in touched_points:
            patterns, instance, pins = start_points[name]
            local = dict(values)
            if any((instance, pin) in load_pins for pin in pins):
                local[net] = gated
            now = point_patterns(name, local)
            if signature(now) == signature(patterns):
                continue
            if signature(now) != signature(target_points[name][0]):
                return None
            moved.append(name)
        return moved

    chosen = []
    while pending:
        best = None
        for net in candidates:
            if any(instance == "<port>" for instance, _ in start.loads.get(net, [])):
                continue
            loads = loads_in_cones(net)
            if not loads:
                continue
            for mode in ("and", "or"):
                moved = trial(net, loads, mode)
                if not moved:
                    continue
                gain = len(set(moved) & pending)
                if gain != len(moved):
                    continue
                key = (-gain, levels.get(net, 0), net, mode)
                if best is None or key < best[0]:
                    best = (key, net, moved, loads, mode)
        if best is None:
            raise ValueError(f"no start net mends the {len(pending)} changed points left, "
                             f"such as {sorted(pending)[0]}")
        _, net, moved, loads, mode = best
        chosen.append((net, moved, loads, mode))
        pending -= set(moved)
        candidates.remove(net)
        print(f"eco_cones: gate {net} ({mode}, depth {levels.get(net, 0)}) at {len(loads)} of its "
              f"{len(start.loads.get(net, []))} loads, mending {len(moved)} points")
        # the points now carry the target's patterns; the start's nets stay as they were, which
        # holds while the cones of the mended points do not meet those of the rest
        for name in moved:
            start_points[name] = (target_points[name][0],) + start_points[name][1:]

    # the gates: X AND term, with the term from an inverter on QN, or X OR QN
    modes = {mode for _, _, _, mode in chosen}
    roots = {"or": term_inverted_net}
    if "and" in modes:
        roots["and"] = copier.add_cell("eco_term", "INVx2_ASAP7_75t_R", {"A": term_inverted_net}, ["Y"], "term")["Y"]
    for net, _, loads, mode in chosen:
        gated = copier.add_cell("eco_gate", "AND2x2_ASAP7_75t_R" if mode == "and" else "OR2x2_ASAP7_75t_R",
                                {"A": net, "B": roots[mode]}, ["Y"], net)["Y"]
        for instance, pin in loads:
            copier.moves.append((instance, pin, gated))
    return chosen


def buffer_copies(design, net):
    """Nets that carry a net through buffers alone."""
    copies, stack = [], [net]
    while stack:
        current = stack.pop()
        for instance, _ in design.loads.get(current, []):
            if instance == "<port>":
                continue
            master, pins = design.netlist.instances[instance]
            cell = design.cells[master]
            if not Copier.buffers.match(master) or master.startswith("INV") or len(cell.inputs) != 1:
                continue
            for pin in cell.outputs:
                if pin in pins:
                    output = design.resolve(pins[pin])
                    if output not in copies and output != net:
                        copies.append(output)
                        stack.append(output)
    return sorted(copies)


def holds(start, target, literals, old_net, target_net, mode):
    """Whether the start net joined with the product of the literals equals the target net on the
    patterns of another pair of designs."""
    term = ~np.zeros(WORDS, np.uint64)
    for _, inverted, positive, _ in literals:
        value = start.value(inverted)
        term &= ~value if positive else value
    old = start.value(old_net)
    result = old | term if mode == "or" else old & ~term
    return signature(result) == signature(target.value(target_net))


def or_terms(copier, changed, most, checks):
    """Write each changed register as its start function OR (or AND NOT) a product of at most
    `most` register bits of the target's cone, where the patterns allow it.

    A change that widens or narrows a register's next state by a term then keeps the start's
    gates whole: the register's input pin moves to one gate that joins the start net it was on
    with the term. Returns the changed points that this leaves, for copy_points.
    """
    start, target = copier.start, copier.target
    left = []
    for entry in changed:
        name, (start_patterns, start_instance, start_pins), (target_patterns, _, target_pins) = entry
        common = sorted(set(start_pins) & set(target_pins))
        if not name.startswith("register ") or len(common) != 1 or len(target_pins) != 1:
            left.append(entry)
            continue
        # compare the input pin's nets, since a flop's state may be the complement of its input
        pin = common[0]
        old_net = start_pins[pin]
        start_patterns = start.value(old_net)
        target_patterns = target.value(target_pins[pin])
        if not np.any(start_patterns & ~target_patterns):
            mode = "or"
        elif not np.any(target_patterns & ~start_patterns):
            mode = "and"
        else:
            left.append(entry)
            continue

        # literals: the stored bits of the registers in the target's cone, by their start QN nets
        literals = []
        for net in sorted(target.cone(target_pins.values())):
            driver = target.driver.get(net)
            if not driver:
                continue
            register, _ = driver
            if not target.cells[target.netlist.instances[register][0]].state or register not in start.netlist.instances:
                continue
            start_master, pins = start.netlist.instances[register]
            if "QN" not in pins:
                continue
            inverted = start.resolve(pins["QN"])
            literals.append((register, inverted, True, ~start.value(inverted)))
            literals.append((register, inverted, False, start.value(inverted)))
        literals = sorted({(item[0], item[2]): item for item in literals}.values(), key=lambda item: (item[0], not item[2]))
        # each literal of the product must hold wherever the point's patterns move
        moved = target_patterns & ~start_patterns if mode == "or" else start_patterns & ~target_patterns
        literals = [item for item in literals if not np.any(moved & ~item[3])]
        print(f"eco_cones: {name}: {len(literals)} register bits hold wherever its input moves")

        found = None
        for size in range(1, most + 1):
            for chosen in itertools.combinations(range(len(literals)), size):
                if len({literals[index][0] for index in chosen}) < size:
                    continue
                term = literals[chosen[0]][3].copy()
                for index in chosen[1:]:
                    term &= literals[index][3]
                result = start_patterns | term if mode == "or" else start_patterns & ~term
                if signature(result) != signature(target_patterns):
                    continue
                # the group densities may leave a bit's combinations unseen, so a term must also
                # hold on patterns of other seeds in which each bit is one half of the time
                candidate = [literals[index] for index in chosen]
                if all(holds(check_start, check_target, candidate, old_net, target_pins[pin], mode)
                       for check_start, check_target in checks):
                    found = candidate
                    break
                print(f"eco_cones: {name}: a term of {size} bits failed on the check patterns")
            if found:
                break
        if not found:
            left.append(entry)
            continue
        described = " AND ".join(("" if positive else "NOT ") + register for register, _, positive, _ in found)
        print(f"eco_cones: {name} is its start function {mode.upper()} {'NOT ' if mode == 'and' else ''}({described})")

        # the term's gates, in the target's library; the spare mapping maps them again
        inputs = []
        for register, inverted, positive, _ in found:
            if positive:
                inputs.append(copier.add_cell("eco_bit", "INVx1_ASAP7_75t_R", {"A": inverted}, ["Y"], register)["Y"])
            else:
                inputs.append(inverted)
        if len(inputs) == 1:
            term_net = inputs[0]
        else:
            master = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}[len(inputs)]
            term_net = copier.add_cell("eco_term", master, dict(zip(["A", "B", "C", "D"], inputs)), ["Y"], name)["Y"]
        if mode == "and":
            term_net = copier.add_cell("eco_not", "INVx1_ASAP7_75t_R", {"A": term_net}, ["Y"], name)["Y"]
        joined = copier.add_cell("eco_join", "OR2x2_ASAP7_75t_R" if mode == "or" else "AND2x2_ASAP7_75t_R",
                                 {"A": old_net, "B": term_net}, ["Y"], name)["Y"]
        copier.moves.append((start_instance, pin, joined))
        copier.late.append(old_net)
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--target", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held: PORT=0|1")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--patch", help="write the edit here")
    parser.add_argument("--summary", help="write a JSON summary here")
    parser.add_argument("--expect-equal", action="store_true")
    parser.add_argument("--or-term", type=int, default=0, help="try each changed register as its start function "
                        "OR (or AND NOT) a product of up to this many register bits before copying gates")
    parser.add_argument("--exclude", help="start instances (a regular expression) that are no points and "
                        "give no cut nets, such as spare cells")
    parser.add_argument("--term-register", help="gate start nets with this target register's bit, in place of "
                        "copying the target's gates behind each changed point")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {port: int(level) for port, level in (item.split("=") for item in args.hold)}
    start = Design(read_netlist(args.start), cells, held, args.seed)
    target = Design(read_netlist(args.target), cells, held, args.seed)
    if args.exclude:
        start.excluded = re.compile(args.exclude)
        target.excluded = re.compile(args.exclude)
    start_points = start.points()
    target_points = target.points()

    only_start = sorted(set(start_points) - set(target_points))
    only_target = sorted(set(target_points) - set(start_points))
    changed = []
    for name in sorted(set(start_points) & set(target_points)):
        if signature(start_points[name][0]) != signature(target_points[name][0]):
            changed.append((name, start_points[name], target_points[name]))
    print(f"eco_cones: {len(start_points)} points in the start, {len(target_points)} in the target, "
          f"{len(changed)} changed, {len(only_start)} only in the start, {len(only_target)} only in the target")
    for name in only_start[:10]:
        print(f"eco_cones: only in the start: {name}")
    for name in only_target[:10]:
        print(f"eco_cones: only in the target: {name}")
    kinds = defaultdict(int)
    for name, _, _ in changed:
        kinds[re.sub(r"\[\d+\]", "[*]", name.split(" ", 1)[1].split("$")[0])] += 1
    for kind, count in sorted(kinds.items()):
        print(f"eco_cones: changed {count:4d} {kind}")
    summary = {"start": args.start, "target": args.target, "points": len(start_points),
               "only_start": only_start, "only_target": only_target,
               "changed": [name for name, _, _ in changed], "changed_groups": kinds}

    if args.expect_equal:
        if only_start or only_target or changed:
            print("eco_cones: FAIL, the netlists differ")
            sys.exit(1)
        print("eco_cones: pass, every point has the same patterns in both")
        return

    new_registers = [target_points[name][1] for name in only_target if name.startswith("register ")]
    if only_start or len(new_registers) != len(only_target):
        print("eco_cones: the start has points that the target lacks, or the target has new points other than registers")
        sys.exit(1)
    copier = Copier(start, target)
    copier.copy_registers(new_registers)
    chosen = []
    if args.term_register:
        chosen = rectify(copier, changed, start_points, target_points, args.term_register)
    else:
        if args.or_term:
            checks = []
            for index in range(16):
                pair = [Design(start.netlist, cells, held, f"{args.seed}:check{index}"),
                        Design(target.netlist, cells, held, f"{args.seed}:check{index}")]
                for design in pair:
                    design.uniform = True
                    design.excluded = start.excluded
                checks.append(pair)
            changed = or_terms(copier, changed, args.or_term, checks)
        copier.copy_points(changed)
    new_cells, new_nets, new_pins, moves = copier.cells, copier.nets, copier.pins, copier.moves
    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    print(f"eco_cones: {len(new_cells)} cells and {len(new_nets)} nets to add, {len(moves)} pins to move")
    for master, count in sorted(masters.items()):
        print(f"eco_cones: add {count:4d} {master}")
    summary["gated_nets"] = {net: {"gate": mode, "points": moved, "loads": [f"{instance}/{pin}" for instance, pin in loads]}
                             for net, moved, loads, mode in chosen}
    summary.update({"cells": len(new_cells), "nets": len(new_nets), "moves": len(moves), "masters": masters,
                    "copied_from": {name: source for name, _, source in new_cells}})
    if args.patch:
        with open(args.patch, "w") as handle:
            handle.write(f"# generated by flow/eco/eco_cones.py from {args.start} and {args.target}\n")
            for name, master, _ in new_cells:
                handle.write(f"cell {name} {master}\n")
            for name in new_nets:
                handle.write(f"net {name}\n")
            for cell, pin, net in new_pins:
                handle.write(f"pin {cell} {pin} {net}\n")
            for instance, pin, net in moves:
                handle.write(f"point {instance} {pin} {net}\n")
            for net in copier.late:
                handle.write(f"late {net}\n")
            # buffered copies of the start nets that the patch reads, so that spares can take the nearest
            patch_nets = set(new_nets)
            for net in sorted({net for _, _, net in new_pins if net not in patch_nets}):
                copies = buffer_copies(start, net)
                if copies:
                    handle.write(f"copies {net} {' '.join(copies)}\n")
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
