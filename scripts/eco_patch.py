#!/usr/bin/env python3
"""Netlist patch of a functional ECO: changed registers and their new fan-in cones, as edits of the layout."""

import argparse
import collections
import math
import os
import random
import re
import subprocess
import sys

FANOUT_LIMIT = 8
SIGNATURE_BITS = 8192
MATCHES_TRIED = 6


class PatchError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.max_capacitance = {}

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(path, macro, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    bus_widths = {}
    for match in re.finditer(r"([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;{}\n]*);?", text):
        if match.group(1):
            group, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cell.macro = macro
                cells[argument] = cell
            elif group in ("ff", "latch") and cell is not None:
                cell.sequential = True
            elif group == "type":
                bus_widths[argument] = None
        elif match.group(0) == "}":
            if stack:
                stack.pop()
            if len(stack) < 2:
                cell = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if not stack:
                continue
            group, argument = stack[-1]
            if group == "type" and key == "bit_width":
                bus_widths[argument] = int(value)
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if key == "direction" and group in ("pin", "bus") and len(stack) == 3:
                if group == "pin":
                    cell.pins[argument] = value
                else:
                    cell.pins.setdefault(("bus", argument), value)
            if key == "bus_type" and group == "bus" and len(stack) == 3:
                cell.pins.setdefault(("type", argument), value)
            if key == "function" and group == "pin" and len(stack) == 3:
                cell.functions[argument] = value
            if key == "max_capacitance" and group == "pin" and len(stack) == 3:
                cell.max_capacitance[argument] = float(value)
    for cell in list(cells.values()):
        for key in [key for key in cell.pins if isinstance(key, tuple) and key[0] == "bus"]:
            direction = cell.pins.pop(key)
            width = bus_widths.get(cell.pins.pop(("type", key[1]), None))
            if not width:
                raise PatchError(f"bus {key[1]} of {cell.name} has no width in {path}")
            for bit in range(width):
                cell.pins[f"{key[1]}[{bit}]"] = direction
        for key in [key for key in cell.pins if isinstance(key, tuple)]:
            del cell.pins[key]
    return cells


def cell_role(cell):
    if cell.macro:
        return "macro"
    if cell.clock_gate:
        return "clock_gate"
    if cell.sequential:
        return "register"
    outputs = cell.outputs
    if not outputs:
        return "passive"
    if len(outputs) == 1:
        function = cell.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        inputs = cell.inputs
        if function == "1":
            return "tie1"
        if function == "0":
            return "tie0"
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "gate"


def family(master):
    return re.sub(r"_\d+$", "", master)


REVISION_CODE_CELL = re.compile(r"(.*u_revision_code.*)\.(u_high|u_low)$")


def revision_pair(name):
    """The revision-code pair of a cell, by its name without escapes, or None."""
    match = REVISION_CODE_CELL.match(name.replace("\\", ""))
    return match.group(1) if match else None


# Netlists

def db_name(token):
    """The layout's name of a Verilog identifier: escaped names keep their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, label):
        self.label = label
        self.instances = {}
        self.masters = {}
        self.locations = {}
        self.ports = {}
        self.port_nets = {}
        self.drivers = {}
        self.loads = collections.defaultdict(set)

    def add_instance(self, name, master, pins):
        self.instances[name] = dict(pins)
        self.masters[name] = master

    def connect_graph(self, cells):
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(set)
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].add(("port", port))
        for name, pins in self.instances.items():
            cell = self.cell(name)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell.pins.get(pin)
                if direction is None:
                    raise PatchError(f"{self.label}: {name} ({cell.name}) has no pin {pin}")
                if direction == "output":
                    if net in self.drivers and not net.startswith("const"):
                        raise PatchError(f"{self.label}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))

    def cell(self, name):
        master = self.masters[name]
        if master not in self.cells:
            raise PatchError(f"{self.label}: cell {master} of {name} is in no Liberty file")
        return self.cells[master]

    def role(self, name):
        return cell_role(self.cell(name))

    def connect(self, name, pin, net):
        old = self.instances[name].get(pin)
        if old is not None:
            self.disconnect(name, pin)
        self.instances[name][pin] = net
        if self.cell(name).pins[pin] == "output":
            self.drivers[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def disconnect(self, name, pin):
        net = self.instances[name].get(pin)
        if net is None:
            return None
        self.instances[name][pin] = None
        if self.drivers.get(net) == (name, pin):
            del self.drivers[net]
        self.loads[net].discard((name, pin))
        return net

    def remove(self, name):
        for pin in list(self.instances[name]):
            self.disconnect(name, pin)
        del self.instances[name]
        del self.masters[name]
        self.locations.pop(name, None)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path, label):
    """A flat gate-level netlist as written by Yosys or OpenROAD."""
    words = tokens(open(path).read())
    netlist = Netlist(label)
    ranges = {}
    aliases = {}
    position = 0

    def expression(start):
        """The bits of a connection, most significant first, and the next position."""
        word = words[start]
        if word == "{":
            bits = []
            index = start + 1
            while words[index] != "}":
                if words[index] == ",":
                    index += 1
                    continue
                part, index = expression(index)
                bits.extend(part)
            return bits, index + 1
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
        name = db_name(word)
        if start + 1 < len(words) and words[start + 1] == "[":
            bit = words[start + 2]
            if words[start + 3] == ":":
                high, low = int(bit), int(words[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 6
            return [f"{name}[{bit}]"], start + 4
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 1
        return [name], start + 1

    while position < len(words):
        word = words[position]
        if word in ("module", "endmodule"):
            if word == "module":
                while words[position] != ";":
                    position += 1
            position += 1
            continue
        if word in ("input", "output", "inout", "wire", "reg"):
            direction = word
            position += 1
            high = low = None
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = db_name(words[position])
                    if high is not None:
                        ranges[name] = (high, low)
                    if direction in ("input", "output", "inout"):
                        if high is None:
                            netlist.ports[name] = direction
                        else:
                            step = -1 if high >= low else 1
                            for index in range(high, low + step, step):
                                netlist.ports[f"{name}[{index}]"] = direction
                position += 1
            position += 1
            continue
        if word == "assign":
            left, position = expression(position + 1)
            if words[position] != "=":
                raise PatchError(f"{path}: unreadable assign near {' '.join(words[position - 3:position + 3])}")
            right, position = expression(position + 1)
            if len(left) != len(right):
                raise PatchError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                aliases[target] = source
            position += 1
            continue
        master = word
        name = db_name(words[position + 1])
        if words[position + 2] != "(":
            raise PatchError(f"{path}: unreadable statement at {master} {name}")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise PatchError(f"{path}: unreadable connection of {name}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                bits = []
            else:
                bits, position = expression(position)
            if words[position] != ")":
                raise PatchError(f"{path}: unreadable connection {pin} of {name}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        position += 2
        netlist.add_instance(name, master, pins)

    # One name for each group of assigned nets
    parent = {}

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    for target, source in aliases.items():
        first, second = root(target), root(source)
        if first == second:
            continue
        if first.startswith("const"):
            first, second = second, first
        parent[first] = second
    for name, pins in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = root(net)
    for port in netlist.ports:
        netlist.port_nets[port] = root(port)
    return netlist


def read_layout(path):
    """The layout's netlist, as dumped by the ECO stage: instances, pins, places and ports."""
    netlist = Netlist("layout")
    netlist.statuses = {}
    netlist.sizes = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst":
            _, name, master, x, y, width, height, status = fields
            netlist.add_instance(name, master, {})
            netlist.locations[name] = (int(x) + int(width) // 2, int(y) + int(height) // 2)
            netlist.sizes[name] = (int(width), int(height))
            netlist.statuses[name] = status
        elif fields[0] == "pin":
            _, name, pin, net = fields
            netlist.instances[name][pin] = net
        elif fields[0] == "port":
            _, name, direction, net, x, y = fields
            netlist.ports[name] = direction.lower()
            netlist.port_nets[name] = net or None
            netlist.locations[("port", name)] = (int(x), int(y))
        elif fields[0] == "site":
            netlist.row_height = int(fields[2])
        else:
            raise PatchError(f"{path}: unknown line {fields[0]}")
    return netlist


# Functions of nets, as shared identifiers

class Functions:
    """Structural identity of nets. Registers, SRAM outputs, clock gates and ports are cut points,
    named by instance and pin, so a net of one netlist matches a net of another when both compute
    the same gates from the same cut points. Buffers, delay cells, sizes, inverter pairs and swaps
    of like inputs do not change a net's identity."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        identity = self.table.get(key)
        if identity is None:
            identity = len(self.keys)
            self.table[key] = identity
            self.keys.append(key)
        return identity

    def evaluate(self, netlist, register_key):
        cache = {}
        functions = self

        def cut(net):
            driver = netlist.drivers.get(net)
            if net.startswith("const"):
                return functions.intern(("const", net[-1]))
            if driver is None:
                return functions.intern(("undriven", netlist.label, net))
            if driver[0] == "port":
                return functions.intern(("port", driver[1]))
            name, pin = driver
            role = netlist.role(name)
            if role == "register":
                return functions.intern(("register", register_key(name), pin))
            if role in ("macro", "clock_gate"):
                return functions.intern((role, name, pin))
            # A code bit is the same signal on either output of its pair, so a revision that
            # changes the code leaves the read multiplexer's cone alone. The stage moves the net.
            if role in ("tie0", "tie1") and revision_pair(name):
                return functions.intern(("revision_code", revision_pair(name)))
            if role == "tie1":
                return functions.intern(("const", "1"))
            if role == "tie0":
                return functions.intern(("const", "0"))
            return None

        def inputs_of(name):
            cell = netlist.cell(name)
            return [(pin, netlist.instances[name].get(pin)) for pin in cell.inputs]

        def value(net):
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in cache:
                    stack.pop()
                    continue
                identity = cut(top)
                if identity is not None:
                    cache[top] = identity
                    stack.pop()
                    continue
                name, pin = netlist.drivers[top]
                pending = [source for _, source in inputs_of(name) if source is not None and source not in cache]
                if pending:
                    if len(stack) > 200000:
                        raise PatchError(f"{netlist.label}: combinational loop through {name}")
                    stack.extend(pending)
                    continue
                role = netlist.role(name)
                sources = inputs_of(name)
                if any(source is None for _, source in sources):
                    identity = functions.intern(("undriven", netlist.label, top))
                elif role == "buffer":
                    identity = cache[sources[0][1]]
                elif role == "inverter":
                    inner = functions.keys[cache[sources[0][1]]]
                    if inner[0] == "not":
                        identity = inner[1]
                    else:
                        identity = functions.intern(("not", cache[sources[0][1]]))
                else:
                    identity = functions.intern(gate_key(family(netlist.masters[name]), pin,
                                                         [(p, cache[s]) for p, s in sources]))
                cache[top] = identity
                stack.pop()
            return cache[net]

        return value


SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d$")


class Signatures:
    """Simulation of nets over random values at the cut points. Nets of the layout and of the new
    netlist that agree on every vector are candidates for the same function, which a proof then settles."""

    def __init__(self, functions, cells):
        self.functions = functions
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.cut_values = {}
        self.evaluators = {}
        for cell in cells.values():
            for pin, function in cell.functions.items():
                if cell.pins.get(pin) == "output" and not cell.sequential and not cell.macro:
                    self.evaluators[(cell.name, pin)] = self.compile(function, cell.inputs)

    def compile(self, function, inputs):
        expression = function.strip()
        if expression == "1":
            return lambda values, mask: mask
        if expression == "0":
            return lambda values, mask: 0
        if not re.fullmatch(r"[\w\s!*+^()]+", expression):
            return None
        expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        if set(re.findall(r"[A-Za-z_]\w*", expression)) - set(inputs):
            return None
        expression = re.sub(r"([A-Za-z_]\w*)", r"values['\1']", expression)
        return eval(f"lambda values, mask: ({expression}) & mask")

    def cut(self, identity):
        key = self.functions.keys[identity]
        if key[0] == "const":
            return self.mask if key[1] == "1" else 0
        value = self.cut_values.get(identity)
        if value is None:
            value = random.Random(repr(key)).getrandbits(SIGNATURE_BITS)
            self.cut_values[identity] = value
        return value

    def evaluate(self, netlist, identity_of):
        cache = {}
        signatures = self

        def is_cut(net):
            if net.startswith("const"):
                return True
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                return True
            return netlist.role(driver[0]) not in ("gate", "buffer", "inverter")

        def signature(net):
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in cache:
                    stack.pop()
                    continue
                if is_cut(top):
                    cache[top] = signatures.cut(identity_of(top))
                    stack.pop()
                    continue
                name, pin = netlist.drivers[top]
                sources = {input_pin: netlist.instances[name].get(input_pin)
                           for input_pin in netlist.cell(name).inputs}
                pending = [source for source in sources.values() if source is not None and source not in cache]
                if pending:
                    stack.extend(pending)
                    continue
                evaluator = signatures.evaluators.get((netlist.masters[name], pin))
                if evaluator is None or any(source is None for source in sources.values()):
                    cache[top] = signatures.cut(identity_of(top))
                else:
                    values = {input_pin: cache[source] for input_pin, source in sources.items()}
                    cache[top] = evaluator(values, signatures.mask)
                stack.pop()
            return cache[net]

        return signature


def gate_key(kind, pin, sources):
    if SYMMETRIC.match(kind):
        return (kind, pin, tuple(sorted(identity for _, identity in sources)))
    groups = collections.defaultdict(list)
    single = []
    for name, identity in sources:
        match = re.match(r"([A-Z])(\d)$", name)
        if match and not kind.startswith("sg13g2_mux"):
            groups[match.group(1)].append(identity)
        else:
            single.append((name, identity))
    return (kind, pin, tuple(single), tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items())))


def register_key(name):
    """Registers keep their names; Yosys appends the flop kind, which an enable can change."""
    match = re.match(r"(.*?)\$_[A-Z]+_([PN]*)([01]?)", name)
    if match:
        return match.group(1) + "#" + match.group(3)
    return name


# Sinks: every input of a register, SRAM or clock gate, and every output port

def sinks(netlist):
    result = {}
    for name, pins in netlist.instances.items():
        role = netlist.role(name)
        if role not in ("register", "macro", "clock_gate"):
            continue
        key = register_key(name) if role == "register" else name
        for pin in netlist.cell(name).inputs:
            if role == "register" and pin in ("SCD", "SCE"):
                continue
            result[(key, pin)] = (name, pin, pins.get(pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = ("port", port, netlist.port_nets.get(port))
    return result


# Proof of the candidates in Yosys

def write_cones(netlist, module, selected, functions, value, inputs, path, inverted=()):
    """Writes the cones of the selected sinks as one combinational module."""
    gates = set()
    names = {}
    stack = [net for _, _, net in selected if net is not None]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        identity = value(net)
        key = None
        driver = netlist.drivers.get(net)
        if net.startswith("const") or driver is None or driver[0] == "port" or \
                netlist.role(driver[0]) in ("register", "macro", "clock_gate", "tie0", "tie1"):
            key = identity
        if key is not None:
            kind = functions.keys[key]
            if kind[0] == "const":
                names[net] = f"1'b{kind[1]}"
            else:
                names[net] = inputs.setdefault(key, f"cut{len(inputs)}")
            continue
        gates.add(driver[0])
        for pin in netlist.cell(driver[0]).inputs:
            stack.append(netlist.instances[driver[0]].get(pin))
    wires = {}

    def wire(net):
        if net in names:
            return names[net]
        return wires.setdefault(net, f"{module}_n{len(wires)}")

    lines = []
    for name in sorted(gates):
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(netlist.instances[name].items())
                         if net is not None and pin in netlist.cell(name).pins)
        lines.append(f"  {netlist.masters[name]} {module}_g{len(lines)} ({pins});")
    outputs = []
    for index, (_, _, net) in enumerate(selected):
        invert = "~" if index in inverted else ""
        outputs.append(f"  assign sink{index} = {invert + wire(net) if net is not None else chr(39) + 'bz'};")
    ports = sorted(inputs.values(), key=lambda text: int(text[3:]))
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(ports + [f'sink{i}' for i in range(len(selected))])});\n")
        for port in ports:
            handle.write(f"  input {port};\n")
        for index in range(len(selected)):
            handle.write(f"  output sink{index};\n")
        for net in wires.values():
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(lines + outputs) + "\nendmodule\n")


def prove_pairs(gold, gold_value, gold_nets, gate, gate_value, gate_nets, functions, liberty, folder, tag, yosys,
                inverted=()):
    """Indices of the pairs of nets that Yosys does not prove equal (or opposite, for the inverted ones)."""
    # equiv_simple proves each point assuming every other point, so its result holds only when
    # all points are proven. Unproven pairs are dropped and the rest proven again until none fails.
    remaining = list(range(len(gold_nets)))
    unproven = set()
    attempt = 0
    while remaining:
        failed = prove_once([gold_nets[index] for index in remaining], gold, gold_value,
                            [gate_nets[index] for index in remaining], gate, gate_value,
                            {position for position, index in enumerate(remaining) if index in inverted},
                            functions, liberty, folder, f"{tag}_{attempt}", yosys)
        if not failed:
            break
        unproven.update(remaining[position] for position in failed)
        remaining = [index for position, index in enumerate(remaining) if position not in failed]
        attempt += 1
    return unproven


def prove_once(gold_nets, gold, gold_value, gate_nets, gate, gate_value, inverted, functions, liberty, folder,
               tag, yosys):
    inputs = {}
    gold_path = os.path.join(folder, f"{tag}_gold.v")
    gate_path = os.path.join(folder, f"{tag}_gate.v")
    gold_selected = [(None, None, net) for net in gold_nets]
    gate_selected = [(None, None, net) for net in gate_nets]
    write_cones(gold, "gold", gold_selected, functions, gold_value, inputs, gold_path)
    write_cones(gate, "gate", gate_selected, functions, gate_value, inputs, gate_path, inverted)
    # Both modules need the same inputs, so the first file is written again.
    write_cones(gold, "gold", gold_selected, functions, gold_value, inputs, gold_path)
    script = os.path.join(folder, f"{tag}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"read_verilog {gold_path} {gate_path}\n")
        handle.write("flatten gold gate\nequiv_make gold gate miter\nhierarchy -top miter\n")
        handle.write("equiv_simple\nequiv_status\n")
    log = os.path.join(folder, f"{tag}.log")
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"the proof in Yosys failed; see {log}\n{result.stderr[-2000:]}")
    text = open(log).read()
    found = re.search(r"Found (\d+) \$equiv cells in miter", text)
    if not found or int(found.group(1)) != len(gold_nets):
        raise PatchError(f"the proof in Yosys compared {found.group(1) if found else 'no'} points of "
                         f"{len(gold_nets)}; see {log}")
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    unproven = set(int(index) for index in re.findall(r"Unproven \$equiv .*?sink(\d+)_gold", text))
    if summary is None and "Equivalence successfully proven" not in text:
        raise PatchError(f"the proof in Yosys printed no summary; see {log}")
    if summary and int(summary.group(2)) != len(unproven):
        raise PatchError(f"{summary.group(2)} unproven points in {log}, {len(unproven)} read")
    return unproven


def prove(candidates, base, new, functions, base_value, new_value, liberty, folder, yosys):
    """The candidates whose functions differ, by a SAT proof of each in Yosys."""
    base_sinks = sinks(base)
    new_sinks = sinks(new)
    unproven = prove_pairs(base, base_value, [base_sinks[key][2] for key in candidates],
                           new, new_value, [new_sinks[key][2] for key in candidates],
                           functions, liberty, folder, "prove", yosys)
    return [key for index, key in enumerate(candidates) if index in unproven]


# The patch

class Patch:
    def __init__(self, layout, new, functions, layout_value, new_value, prefix):
        self.layout = layout
        self.new = new
        self.functions = functions
        self.layout_value = layout_value
        self.new_value = new_value
        self.prefix = prefix
        self.edits = []
        self.added = []
        self.copies = {}
        self.uses = collections.defaultdict(list)
        self.by_function = collections.defaultdict(list)
        for net in list(layout.drivers) + [net for net in layout.loads if layout.loads[net]]:
            if net.startswith("const"):
                continue
            # The tie nets of the spare groups hold the unused spares' inputs, so no pin of the patch
            # joins them.
            driver = layout.drivers.get(net)
            if driver is not None and driver[0] != "port" and driver[0].startswith("spare_") \
                    and layout.role(driver[0]) in ("tie0", "tie1"):
                continue
            try:
                identity = layout_value(net)
            except KeyError:
                continue
            if net not in self.by_function[identity]:
                self.by_function[identity].append(net)
        self.layout_registers = {register_key(name): name for name in layout.instances
                                 if layout.role(name) == "register"}
        self.serial = 0
        self.port_nets = set(layout.port_nets.values())
        self.pools = {}
        self.over_limit = []
        self.matches = {}
        self.refuted = set()
        self.swept = {}

    def find_matches(self, nets, signatures, liberty, folder, yosys):
        """Nets of the new cones that the layout computes already in another form, proven in Yosys.
        A match cuts the cone there, so the copy stops at it."""
        layout, new = self.layout, self.new
        layout_signature = signatures.evaluate(layout, self.layout_value)
        new_signature = signatures.evaluate(new, self.new_value)
        self.signatures = signatures
        self.layout_signature = layout_signature
        self.new_signature = new_signature
        clock_nets = {layout.instances[name][pin] for name in layout.instances
                      if layout.role(name) in ("register", "clock_gate", "macro")
                      for pin in ("CLK", "GATE", "A_CLK", "B_CLK") if layout.instances[name].get(pin)}
        index = collections.defaultdict(list)
        for net, driver in layout.drivers.items():
            if driver[0] == "port" or layout.role(driver[0]) not in ("gate", "buffer", "inverter"):
                continue
            if net in self.port_nets or net in clock_nets:
                continue
            value = layout_signature(net)
            if value not in (0, signatures.mask):
                index[value].append(net)
        self.index = index
        proofs = 0
        for round in range(8):
            pending = {}
            seen = set()
            stack = list(nets)
            while stack:
                net = stack.pop()
                if net is None or net in seen or net.startswith("const") or net in self.matches:
                    continue
                seen.add(net)
                driver = new.drivers.get(net)
                if driver is None or driver[0] == "port":
                    continue
                role = new.role(driver[0])
                if role not in ("gate", "buffer", "inverter"):
                    continue
                identity = self.new_value(net)
                if any(candidate in layout.drivers or candidate in self.port_nets
                       for candidate in self.by_function.get(identity, [])):
                    continue
                inputs = [new.instances[driver[0]].get(pin) for pin in new.cell(driver[0]).inputs]
                found = None
                if role != "buffer" and net not in self.refuted:
                    value = new_signature(net)
                    # An inverter is no cheaper to copy than to put behind an opposite net.
                    forms = [(False, value)] if role == "inverter" else [(False, value), (True, value ^ signatures.mask)]
                    for inverse, wanted in forms:
                        spare = [candidate for candidate in index.get(wanted, [])
                                 if fanout(layout, candidate) < FANOUT_LIMIT]
                        if spare:
                            found = (inverse, spare[:MATCHES_TRIED])
                            break
                if found:
                    pending[net] = found
                else:
                    stack.extend(inputs)
            if not pending:
                break
            pairs = [(net, inverse, candidate) for net, (inverse, candidates) in pending.items()
                     for candidate in candidates]
            unproven = prove_pairs(layout, self.layout_value, [candidate for _, _, candidate in pairs],
                                   new, self.new_value, [net for net, _, _ in pairs],
                                   self.functions, liberty, folder, f"match{round}", yosys,
                                   {number for number, (_, inverse, _) in enumerate(pairs) if inverse})
            proofs += len(pairs)
            proven = collections.defaultdict(list)
            for number, (net, inverse, candidate) in enumerate(pairs):
                if number not in unproven:
                    proven[net].append(candidate)
            for net, (inverse, _) in pending.items():
                if proven[net]:
                    self.matches[net] = (inverse, proven[net])
                else:
                    self.refuted.add(net)
        inverse = sum(1 for inverse, _ in self.matches.values() if inverse)
        print(f"matches by function: {len(self.matches)} nets ({inverse} opposite), "
              f"{len(self.refuted)} candidates refuted, {proofs} pairs tried")

    def name(self):
        self.serial += 1
        return f"{self.prefix}{self.serial}"

    def create_net(self):
        net = self.name()
        self.edits.append(("net", net))
        return net

    def create_instance(self, master):
        name = self.name()
        self.layout.add_instance(name, master, {})
        self.edits.append(("inst", name, master))
        self.added.append(name)
        return name

    def connect(self, name, pin, net):
        if self.layout.instances[name].get(pin) is not None:
            self.disconnect(name, pin)
        self.layout.connect(name, pin, net)
        self.edits.append(("connect", name, pin, net))

    def disconnect(self, name, pin):
        net = self.layout.disconnect(name, pin)
        if net is not None:
            self.edits.append(("disconnect", name, pin))
        return net

    def source(self, net, user):
        """A layout net, existing or new, that carries the new netlist's net."""
        identity = self.new_value(net)
        candidates = [candidate for candidate in self.by_function.get(identity, [])
                      if candidate in self.layout.drivers or candidate in self.port_nets]
        if candidates:
            self.pools[("same", identity)] = self.by_function[identity]
            reference = ("reuse", ("same", identity))
            self.uses[reference].append(user)
            return reference
        if net in self.copies:
            return self.copies[net]
        if net in self.matches:
            inverse, nets = self.matches[net]
            self.pools[("match", net)] = nets
            reference = ("reuse", ("match", net))
            self.uses[reference].append(user)
            if not inverse:
                return reference
            inverter = self.create_instance("sg13g2_inv_1")
            output = self.create_net()
            self.copies[net] = output
            self.connect(inverter, "Y", output)
            self.pending_connect(inverter, "A", reference)
            return output
        driver = self.new.drivers.get(net)
        key = self.functions.keys[identity]
        if key[0] == "revision_code":
            raise PatchError(f"revision code pair {key[1]} of the new netlist drives no net of the layout")
        if key[0] == "const":
            master = "sg13g2_tiehi" if key[1] == "1" else "sg13g2_tielo"
            tie = self.create_instance(master)
            output = self.create_net()
            self.connect(tie, "L_HI" if key[1] == "1" else "L_LO", output)
            self.copies[net] = output
            return output
        if driver is None or driver[0] == "port" or key[0] in ("undriven", "macro", "clock_gate", "port"):
            raise PatchError(f"cone input {net} of the new netlist ({key}) is not in the layout")
        name, pin = driver
        role = self.new.role(name)
        if role == "register":
            layout_name = self.layout_registers.get(register_key(name))
            if layout_name is None:
                raise PatchError(f"register {name} of the new netlist is not in the layout")
            output = self.layout.instances[layout_name].get(pin)
            if output is None:
                output = self.create_net()
                self.connect(layout_name, pin, output)
            self.copies[net] = output
            return output
        if role == "buffer":
            result = self.source(self.new.instances[name]["A"], user)
            self.copies[net] = result
            return result
        copy = self.create_instance(self.new.masters[name])
        output = self.create_net()
        self.copies[net] = output
        self.connect(copy, pin, output)
        for input_pin in self.new.cell(name).inputs:
            source = self.source(self.new.instances[name][input_pin], copy)
            self.pending_connect(copy, input_pin, source)
        return output

    def reuse_mapped(self, liberty, folder, yosys):
        """Nets of the mapped patch that the layout computes already, or whose opposite it computes.
        Their loads move to the layout's net, or to an inverter of it, and the next mapping drops
        the gates that are left dead."""
        layout = self.layout
        value = self.functions.evaluate(layout, register_key)
        signature = self.signatures.evaluate(layout, value)
        pairs = []
        for name in self.added:
            role = layout.role(name)
            if role not in ("gate", "inverter", "buffer"):
                continue
            for pin in layout.cell(name).outputs:
                net = layout.instances[name].get(pin)
                if net is None:
                    continue
                loads = len(layout.loads.get(net, ()))
                forms = [(False, signature(net))]
                if role == "gate":
                    forms.append((True, signature(net) ^ self.signatures.mask))
                for inverse, wanted in forms:
                    spare = [candidate for candidate in self.index.get(wanted, [])
                             if fanout(layout, candidate) + (1 if inverse else loads) <= FANOUT_LIMIT]
                    pairs.extend((net, candidate, inverse) for candidate in spare[:MATCHES_TRIED])
                    if spare:
                        break
        unproven = prove_pairs(layout, value, [candidate for _, candidate, _ in pairs],
                               layout, value, [net for net, _, _ in pairs],
                               self.functions, liberty, folder, "mapped", yosys,
                               {number for number, (_, _, inverse) in enumerate(pairs) if inverse})
        moved = {}
        inverters = []
        for number, (net, candidate, inverse) in enumerate(pairs):
            if number in unproven or net in moved:
                continue
            loads = list(layout.loads.get(net, ()))
            if fanout(layout, candidate) + (1 if inverse else len(loads)) > FANOUT_LIMIT:
                continue
            target = candidate
            if inverse:
                inverter = self.name()
                target = self.name()
                layout.add_instance(inverter, "sg13g2_inv_1", {})
                self.added.append(inverter)
                layout.connect(inverter, "Y", target)
                layout.connect(inverter, "A", candidate)
                inverters += [("inst", inverter, "sg13g2_inv_1"), ("net", target),
                              ("connect", inverter, "Y", target), ("connect", inverter, "A", candidate)]
            for load in loads:
                layout.connect(load[0], load[1], target)
            moved[net] = target
        drivers = {net: layout.drivers.get(net) for net in moved}
        # The inverters go first, because the rewritten connections name their outputs.
        self.edits = inverters + [("connect", edit[1], edit[2], moved[edit[3]])
                                  if edit[0] == "connect" and edit[3] in moved and (edit[1], edit[2]) != drivers[edit[3]]
                                  else edit for edit in self.edits]
        opposite = sum(1 for edit in inverters if edit[0] == "inst")
        print(f"mapped nets found in the layout: {len(moved)} ({opposite} opposite) of {len(pairs)} candidates")
        return len(moved)

    def prune(self):
        """Removes new gates that drive nothing, as a mapping that is not kept can leave them."""
        layout = self.layout
        dead = True
        while dead:
            dead = [name for name in self.added
                    if layout.role(name) in ("gate", "inverter", "buffer", "tie0", "tie1")
                    and not any(layout.loads.get(layout.instances[name].get(pin)) for pin in layout.cell(name).outputs)]
            for name in dead:
                outputs = {layout.instances[name].get(pin) for pin in layout.cell(name).outputs}
                layout.remove(name)
                self.added.remove(name)
                self.edits = [edit for edit in self.edits
                              if not (edit[0] in ("inst", "connect") and edit[1] == name)
                              and not (edit[0] == "net" and edit[1] in outputs)]

    def pending_connect(self, name, pin, source):
        if isinstance(source, tuple):
            self.edits.append(("pending", name, pin, source))
            self.layout.instances[name][pin] = None
        else:
            self.connect(name, pin, source)


def locate(patch, layout):
    """Places each new cell at the mean of what it connects to, over a few rounds."""
    positions = {}
    neighbours = collections.defaultdict(list)
    anchors = collections.defaultdict(list)

    def net_anchor(net):
        driver = layout.drivers.get(net)
        places = []
        if driver is not None and driver[0] != "port" and driver[0] in layout.locations:
            places.append(layout.locations[driver[0]])
        elif driver is not None and driver[0] == "port":
            places.append(layout.locations[("port", driver[1])])
        for load in layout.loads.get(net, ()):
            if load[0] != "port" and load[0] in layout.locations and load[0] not in patch.added:
                places.append(layout.locations[load[0]])
        return places

    added = set(patch.added)
    for name in patch.added:
        for pin, net in layout.instances[name].items():
            if net is None:
                continue
            others = [load[0] for load in layout.loads.get(net, ()) if load[0] != name and load[0] != "port"]
            driver = layout.drivers.get(net)
            if driver and driver[0] != name and driver[0] != "port":
                others.append(driver[0])
            for other in others:
                if other in added:
                    neighbours[name].append(other)
                elif other in layout.locations:
                    anchors[name].append(layout.locations[other])
    for edit in patch.edits:
        if edit[0] == "pending":
            _, name, pin, (_, pool) = edit
            nets = patch.pools[pool]
            places = []
            for net in nets:
                places.extend(net_anchor(net)[:1])
            if places:
                anchors[name].append(centre(places))
    for name, places in getattr(patch, "extra_anchors", {}).items():
        anchors[name].extend(places)
    everything = [place for places in anchors.values() for place in places]
    if not everything:
        raise PatchError("the new cells connect to nothing in the layout")
    start = centre(everything)
    for name in patch.added:
        positions[name] = centre(anchors[name]) if anchors[name] else start
    for _ in range(30):
        for name in patch.added:
            places = list(anchors[name]) + [positions[other] for other in neighbours[name]]
            if places:
                positions[name] = centre(places)
    return positions


def centre(places):
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def fanout(layout, net):
    return sum(1 for load in layout.loads.get(net, ()) if load[0] == "port" or layout.role(load[0]) != "passive")


def resolve(patch, positions):
    """Chooses among layout nets of the same function the nearest one with spare fanout."""
    layout = patch.layout
    edits = []
    for edit in patch.edits:
        if edit[0] != "pending":
            edits.append(edit)
            continue
        _, name, pin, (_, pool) = edit
        where = positions.get(name) or layout.locations.get(name)
        best = None
        for net in patch.pools[pool]:
            driver = layout.drivers.get(net)
            if driver is None:
                if net not in layout.port_nets.values():
                    continue
                place = layout.locations.get(("port", [p for p, n in layout.port_nets.items() if n == net][0]))
            elif driver[0] == "port":
                place = layout.locations[("port", driver[1])]
            else:
                place = positions.get(driver[0]) or layout.locations.get(driver[0])
            full = fanout(layout, net) >= FANOUT_LIMIT
            rank = (full, distance(place, where) if place and where else 0)
            if best is None or rank < best[0]:
                best = (rank, net)
        if best is None:
            raise PatchError(f"no layout net carries the input {pin} of {name}")
        if best[0][0]:
            patch.over_limit.append(best[1])
        layout.connect(name, pin, best[1])
        edits.append(("connect", name, pin, best[1]))
    patch.edits = edits


def remap(patch, cells, liberty, dont_use, period, folder, yosys, allowed=None, buffer="sg13g2_buf_1", areas=None):
    """Maps the copied gates again in one piece. The copies keep the structure that synthesis chose for
    the whole netlist, which is larger than the patch needs once its inputs come from existing nets.
    With allowed (a set of masters) the mapping uses only those, and replaces the copies whenever
    one of them is of another master; areas then weighs masters against each other."""
    layout = patch.layout
    gates = [name for name in patch.added if layout.role(name) in ("gate", "inverter", "buffer", "tie0", "tie1")]
    if not gates:
        return False
    foreign = allowed is not None and any(layout.masters[name] not in allowed for name in gates)
    if allowed is not None:
        dont_use = sorted(set(dont_use) | {name for name, cell in cells.items()
                                          if cell_role(cell) in ("gate", "inverter", "buffer") and name not in allowed})
    chosen = set(gates)
    driven = {}
    for name in gates:
        for pin in layout.cell(name).outputs:
            net = layout.instances[name].get(pin)
            if net is not None:
                driven[net] = name
    inputs = sorted({net for name in gates for pin, net in layout.instances[name].items()
                     if net is not None and layout.cell(name).pins[pin] != "output" and net not in driven})
    outputs = sorted(net for net in driven
                     if any(load[0] == "port" or load[0] not in chosen for load in layout.loads.get(net, ())))
    ports = {net: f"in{index}" for index, net in enumerate(inputs)}
    ports.update({net: f"out{index}" for index, net in enumerate(outputs)})
    wires = {}

    def label(net):
        return ports.get(net) or wires.setdefault(net, f"n{len(wires)}")

    source = os.path.join(folder, "remap.v")
    with open(source, "w") as handle:
        handle.write(f"module patch ({', '.join(ports.values())});\n")
        handle.writelines(f"  input {ports[net]};\n" for net in inputs)
        handle.writelines(f"  output {ports[net]};\n" for net in outputs)
        body = []
        for index, name in enumerate(gates):
            connections = ", ".join(f".{pin}({label(net)})" for pin, net in sorted(layout.instances[name].items())
                                    if net is not None)
            body.append(f"  {layout.masters[name]} g{index} ({connections});\n")
        handle.writelines(f"  wire {wire};\n" for wire in wires.values())
        handle.writelines(body)
        handle.write("endmodule\n")
    mapped = os.path.join(folder, "remap_mapped.v")
    script = os.path.join(folder, "remap.ys")
    exclusions = " ".join(f"-dont_use {cell}" for cell in dont_use)
    # ABC maps for the least area, but the limit counts cells, so it gets a copy of the
    # Liberty in which every cell has an area of 1.
    unit_area = os.path.join(folder, "unit_area.lib")
    with open(liberty) as original, open(unit_area, "w") as copy:
        cell = None
        for line in original:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", line)
            if found:
                cell = found.group(1)
            area = (areas or {}).get(cell, 1)
            copy.write(re.sub(r"^(\s*area\s*:\s*)[0-9.eE+-]+", rf"\g<1>{area}", line))
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"read_verilog {source}\nhierarchy -top patch\nflatten\nopt -purge\n")
        handle.write(f"abc -liberty {unit_area} {exclusions} -D {period} "
                     "-script +strash;&get,-n;&dch,-f;&nf,-R,1000;&put\n")
        handle.write("setundef -zero\nopt_clean -purge\n")
        handle.write("hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO\n")
        handle.write(f"insbuf -buf {buffer} A X\nopt_clean -purge\n")
        handle.write(f"write_verilog -noattr -noexpr {mapped}\n")
    log = os.path.join(folder, "remap.log")
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PatchError(f"the mapping of the patch in Yosys failed; see {log}\n{result.stderr[-2000:]}")
    netlist = read_verilog(mapped, "remap")
    netlist.connect_graph(cells)
    if len(netlist.instances) >= len(gates) and not foreign:
        print(f"remap: {len(netlist.instances)} cells for {len(gates)}, the copies are kept")
        return False

    # The old copies out, the mapped cells in. Output nets keep their names, since the loads
    # of the patch are connected to them already.
    for name in gates:
        layout.remove(name)
    old_nets = set(driven) - set(outputs)
    patch.added = [name for name in patch.added if name not in chosen]
    patch.edits = [edit for edit in patch.edits
                   if not (edit[0] == "inst" and edit[1] in chosen)
                   and not (edit[0] == "connect" and edit[1] in chosen)
                   and not (edit[0] == "net" and edit[1] in old_nets)]
    back = {ports[net]: net for net in ports}
    renamed = {}

    def layout_net(net):
        if net in back:
            return back[net]
        if net.startswith("const"):
            raise PatchError(f"a constant reached a cell of the mapped patch in {mapped}")
        if net not in renamed:
            renamed[net] = patch.create_net()
        return renamed[net]

    for port in netlist.ports:
        if netlist.ports[port] == "output" and netlist.port_nets[port] != port:
            raise PatchError(f"output {port} of the mapped patch is not driven by a cell; see {mapped}")
    for name, pins in netlist.instances.items():
        instance = patch.create_instance(netlist.masters[name])
        for pin, net in pins.items():
            if net is not None:
                patch.connect(instance, pin, layout_net(net))
    print(f"remap: {len(netlist.instances)} cells for {len(gates)}")
    return True


def sweep(patch, nets):
    """Removes the gates that drive nothing once the old cones are cut off."""
    layout = patch.layout
    removed = []
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net.startswith("const") or net in layout.port_nets.values():
            continue
        live = [load for load in layout.loads.get(net, ()) if load[0] == "port" or layout.role(load[0]) != "passive"]
        if live:
            continue
        driver = layout.drivers.get(net)
        for load in list(layout.loads.get(net, ())):
            removed.append(load[0])
            patch.swept[load[0]] = (layout.masters[load[0]], dict(layout.instances[load[0]]))
            patch.edits.append(("remove", load[0]))
            layout.remove(load[0])
        if driver is not None and driver[0] != "port":
            if layout.role(driver[0]) in ("register", "macro", "clock_gate") or revision_pair(driver[0]):
                continue
            inputs = [layout.instances[driver[0]].get(pin) for pin in layout.cell(driver[0]).inputs]
            removed.append(driver[0])
            patch.swept[driver[0]] = (layout.masters[driver[0]], dict(layout.instances[driver[0]]))
            patch.edits.append(("remove", driver[0]))
            layout.remove(driver[0])
            stack.extend(inputs)
        if net in layout.drivers or layout.loads.get(net):
            continue
        patch.edits.append(("delnet", net))
    return removed


# Clock leaves

def drive(cell):
    """Largest load that Liberty allows on the cell's output, in pF."""
    return max((cell.max_capacitance.get(pin, 0.0) for pin in cell.outputs), default=0.0)


def leaf_driver(layout, net):
    """The buffer of a net whose loads are all register clock pins, or None."""
    driver = layout.drivers.get(net)
    loads = layout.loads.get(net, ())
    if driver is None or driver[0] == "port" or layout.role(driver[0]) != "buffer" or not loads:
        return None
    if any(load[0] == "port" or load[1] != "CLK" or layout.role(load[0]) != "register" for load in loads):
        return None
    return driver[0]


def sink_buffers(layout):
    """The sink buffer of each clock tree, by its root port: the cell that drives most of its register
    clock pins on leaf nets. Counted by nets, the planned tree's delay cells, each on one or two
    registers, would outnumber its leaves."""
    counts = collections.defaultdict(collections.Counter)
    for net in list(layout.drivers):
        driver = leaf_driver(layout, net)
        if driver is not None:
            counts[clock_root(layout, net)][layout.masters[driver]] += len(layout.loads.get(net, ()))
    buffers = {}
    for root, masters in counts.items():
        cell = layout.cells[masters.most_common(1)[0][0]]
        if drive(cell) <= 0.0:
            raise PatchError(f"the sink buffer {cell.name} of the {root} tree has no max_capacitance in Liberty")
        buffers[root] = cell
    return buffers


def is_leaf(layout, net, sink):
    """A leaf net of the tree: only register clock pins, on a buffer with at least the sink buffer's
    drive, whose input comes from the clock port, a clock gate or another buffer of that drive."""
    driver = leaf_driver(layout, net)
    if driver is None or drive(layout.cell(driver)) < drive(sink):
        return False
    upper = layout.drivers.get(layout.instances[driver].get("A"))
    if upper is None:
        return False
    if upper[0] == "port" or layout.role(upper[0]) == "clock_gate":
        return True
    return layout.role(upper[0]) == "buffer" and drive(layout.cell(upper[0])) >= drive(sink)


# Scan chains

def trace_back(layout, net):
    """The register or port that drives a net through buffers."""
    for _ in range(64):
        driver = layout.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver
        if layout.role(driver[0]) != "buffer":
            return driver
        net = layout.instances[driver[0]].get("A")
    return None


def clock_root(layout, net):
    for _ in range(64):
        driver = layout.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        pins = layout.instances[driver[0]]
        net = pins.get("CLK") if layout.role(driver[0]) == "clock_gate" else pins.get("A")
    return None


def read_chains(layout):
    successor = {}
    for name, pins in layout.instances.items():
        if "SCD" not in pins or layout.role(name) != "register":
            continue
        driver = trace_back(layout, pins.get("SCD"))
        if driver is None:
            raise PatchError(f"scan input of {name} traces to no register or port")
        previous = ("port", driver[1]) if driver[0] == "port" else driver[0]
        if previous in successor:
            raise PatchError(f"{previous} feeds two scan inputs")
        successor[previous] = name
    chains = []
    index = 0
    while ("port", f"scan_in[{index}]") in successor:
        chain = []
        current = successor[("port", f"scan_in[{index}]")]
        while current is not None:
            chain.append(current)
            current = successor.get(current)
            if len(chain) > len(layout.instances):
                raise PatchError(f"scan chain {index} loops")
        chains.append(chain)
        index += 1
    counted = sum(len(chain) for chain in chains)
    scan_registers = [name for name, pins in layout.instances.items()
                      if "SCD" in pins and layout.role(name) == "register"]
    if counted != len(scan_registers):
        raise PatchError(f"the scan chains hold {counted} registers of {len(scan_registers)}")
    return chains


# Main

def arguments(description=__doc__):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--base", required=True, help="synthesized netlist of the previous revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of this revision")
    parser.add_argument("--layout", required=True, help="the layout's netlist as dumped by the stage")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty, then the SRAMs'")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--scan-master", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--out", required=True, help="folder for the edits and reports")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that the mapping of the patch leaves out")
    parser.add_argument("--period", type=int, default=7299, help="clock period in ps for the mapping")
    return parser


class Result:
    """What build_patch leaves for the writer of the edits."""


def build_patch(args, metal=False):
    """The patch as edits of the layout's netlist, checked against the new netlist. In a metal-only
    change (metal=True) the new registers stand for spare flops, which keep their clock, reset and
    scan wiring, so only their D input is connected, and the gates are mapped onto the spare masters."""
    cells = {}
    read_liberty(args.liberty[0], False, cells)
    for path in args.liberty[1:]:
        read_liberty(path, True, cells)
    base = read_verilog(args.base, "base")
    new = read_verilog(args.new, "new")
    layout = read_layout(args.layout)
    for netlist in (base, new, layout):
        netlist.connect_graph(cells)
    pairs = {}
    for netlist in (base, new, layout):
        pairs[netlist.label] = {revision_pair(name) for name in netlist.instances if revision_pair(name)}
    if not pairs["base"] == pairs["new"] == pairs["layout"]:
        raise PatchError("the revision code pairs differ: " +
                         ", ".join(f"{label} {len(found)}" for label, found in pairs.items()))
    functions = Functions()
    base_value = functions.evaluate(base, register_key)
    new_value = functions.evaluate(new, register_key)
    layout_value = functions.evaluate(layout, register_key)

    # Differences between the synthesized netlists
    base_sinks = sinks(base)
    new_sinks = sinks(new)
    added_sinks = sorted(set(new_sinks) - set(base_sinks))
    dropped_sinks = sorted(set(base_sinks) - set(new_sinks))
    candidates = []
    for key in sorted(set(new_sinks) & set(base_sinks)):
        old_net, new_net = base_sinks[key][2], new_sinks[key][2]
        old = base_value(old_net) if old_net else None
        now = new_value(new_net) if new_net else None
        if old != now:
            candidates.append(key)
    changed = prove(candidates, base, new, functions, base_value, new_value, args.liberty[0], args.out, args.yosys)
    print(f"sinks: {len(new_sinks)}, structurally different {len(candidates)}, changed {len(changed)}, "
          f"new {len(added_sinks)}, gone {len(dropped_sinks)}")
    new_registers = sorted({new_sinks[key][0] for key in added_sinks if key[0] != "port"})
    for name in new_registers:
        if new.role(name) != "register":
            raise PatchError(f"new {new.role(name)} {name}: only registers can be added")
    gone_registers = sorted({base_sinks[key][0] for key in dropped_sinks if key[0] != "port"})
    if gone_registers:
        raise PatchError(f"registers removed by the change, which the stage does not handle: {gone_registers[:10]}")
    if any(key[0] == "port" for key in added_sinks + dropped_sinks):
        raise PatchError("the ports changed")

    # Every changed sink must be in the layout by name
    layout_registers = {register_key(name): name for name in layout.instances if layout.role(name) == "register"}
    for key in changed:
        if key[0] == "port":
            if key[1] not in layout.ports:
                raise PatchError(f"port {key[1]} is not in the layout")
        elif new.role(new_sinks[key][0]) == "register":
            if key[0] not in layout_registers:
                raise PatchError(f"register {new_sinks[key][0]} is not in the layout")
            if key[1] == "CLK":
                raise PatchError(f"the clock of {new_sinks[key][0]} changed")
        elif new_sinks[key][0] not in layout.instances:
            raise PatchError(f"{new_sinks[key][0]} is not in the layout")

    before_sinks = {key: (layout_value(net) if net else None) for key, (_, _, net) in sinks(layout).items()}
    patch = Patch(layout, new, functions, layout_value, new_value, args.prefix)
    patch.extra_anchors = collections.defaultdict(list)
    old_nets = []

    # New registers, as scan registers of the base's kind
    created = {}
    for name in new_registers:
        master = new.masters[name]
        scan = re.sub(r"^sg13g2_d", "sg13g2_sd", master)
        if scan not in cells:
            scan = args.scan_master
        flop = name
        layout.add_instance(flop, scan, {})
        patch.edits.append(("inst", flop, scan))
        patch.added.append(flop)
        created[name] = flop
        layout_registers[register_key(name)] = flop
        patch.layout_registers[register_key(name)] = flop
        output = patch.create_net()
        patch.connect(flop, "Q", output)

    # Cones of the changed and new sinks
    targets = [key for key in changed if key[1] != "CLK"] + [key for key in added_sinks if key[1] != "CLK"]
    # A spare flop's reset stays on its own net, so the new register's reset is only recorded, for
    # a check against the spare that the register is given.
    flop_pins = collections.defaultdict(dict)
    if metal:
        for key in [key for key in targets if key in added_sinks and new_sinks[key][0] in created]:
            name, pin, net = new_sinks[key]
            if pin != "D":
                flop_pins[name][pin] = new_value(net) if net else None
                targets.remove(key)
    patch.find_matches([new_sinks[key][2] for key in targets], Signatures(functions, cells),
                       args.liberty[0], args.out, args.yosys)
    for key in targets:
        name, pin, net = new_sinks[key]
        if name == "port":
            bterm_net = layout.port_nets[pin]
            driver = layout.drivers.get(bterm_net)
            if driver is None or layout.role(driver[0]) != "buffer":
                raise PatchError(f"output port {pin} has no port buffer in the layout")
            source = patch.source(net, driver[0])
            old_nets.append(layout.instances[driver[0]].get("A"))
            patch.disconnect(driver[0], "A")
            patch.pending_connect(driver[0], "A", source)
            continue
        if new.role(name) == "register":
            target = layout_registers[register_key(name)]
        else:
            target = name
        if net is None:
            continue
        source = patch.source(net, target)
        old_nets.append(patch.disconnect(target, pin))
        patch.pending_connect(target, pin, source)

    # Where the new registers' outputs go in the layout
    for name, flop in created.items():
        for load in layout.loads[layout.instances[flop]["Q"]]:
            if load[0] in layout.locations:
                patch.extra_anchors[flop].append(layout.locations[load[0]])

    positions = locate(patch, layout)

    # Clock leaf, scan enable and scan chain of each new register
    chains = read_chains(layout)
    roots = {}
    for index, chain in enumerate(chains):
        roots[index] = clock_root(layout, layout.instances[chain[0]]["CLK"])
    clock_records = []
    leaf_candidates = {}
    sinks_by_root = sink_buffers(layout)
    for name, flop in created.items():
        if metal:
            break
        where = positions[flop]
        identity = new_value(new.instances[name]["CLK"])
        clock_nets = patch.by_function.get(identity, [])
        root = clock_root(layout, clock_nets[0]) if clock_nets else None
        if root not in sinks_by_root:
            raise PatchError(f"the clock of {name} has no tree with leaf buffers in the layout")
        sink = sinks_by_root[root]

        # A new flop goes only on a leaf buffer of the tree's own drive. The clock balance's delay
        # cells and the repair buffers sit on the same clock but drive far less, so their slew grows
        # fast with every load.
        qualified = [net for net in clock_nets if is_leaf(layout, net, sink)]
        leaves = []
        for net in qualified:
            if fanout(layout, net) < FANOUT_LIMIT:
                leaves.append((distance(layout.locations[layout.drivers[net][0]], where), net))
        if not leaves:
            raise PatchError(f"no leaf of {functions.keys[identity]} on a buffer as strong as {sink.name} "
                             f"has spare fanout for {name}")
        leaf = min(leaves)[1]
        patch.connect(flop, "CLK", leaf)
        driver = layout.drivers[leaf][0]
        clock_records.append((flop, leaf, driver, layout.masters[driver], fanout(layout, leaf)))
        # The stage chooses again among these once the register is placed (clock_leaves.tsv).
        leaf_candidates[flop] = sorted(qualified)

        enable = patch.source(new.port_nets.get("scan_en") or "scan_en", flop) if "scan_en" in new.port_nets \
            else None
        if enable is None:
            raise PatchError("the new netlist has no scan_en port")
        patch.pending_connect(flop, "SCE", enable)

        best = None
        for index, chain in enumerate(chains):
            if roots[index] != root:
                continue
            for position in range(1, len(chain)):
                place = layout.locations.get(chain[position])
                if place is None:
                    continue
                rank = distance(place, where)
                if best is None or rank < best[0]:
                    best = (rank, index, position)
        if best is None:
            raise PatchError(f"no scan chain on {root} for {name}")
        _, index, position = best
        follower = chains[index][position]
        scan_net = patch.disconnect(follower, "SCD")
        patch.connect(flop, "SCD", scan_net)
        patch.connect(follower, "SCD", layout.instances[flop]["Q"])
        chains[index].insert(position, flop)

    resolve(patch, positions)
    mapping = dict(allowed=getattr(args, "allowed", None), buffer=getattr(args, "buffer", "sg13g2_buf_1"),
                   areas=getattr(args, "areas", None))
    if remap(patch, cells, args.liberty[0], args.dont_use, args.period, args.out, args.yosys, **mapping):
        # Each mapping can uncover more nets that the layout has, and starts ABC from a smaller
        # netlist, so the two alternate until neither gains.
        for _ in range(4):
            found = patch.reuse_mapped(args.liberty[0], args.out, args.yosys)
            if not remap(patch, cells, args.liberty[0], args.dont_use, args.period, args.out, args.yosys, **mapping) \
                    and not found:
                break
        patch.prune()
        positions = locate(patch, layout)
    removed = sweep(patch, old_nets)

    # Every changed or new sink of the layout must now compute the new netlist's function, and
    # every other sink must compute what it did before the patch. A cone that reuses a net of
    # another structure differs in form, so it is proven in Yosys.
    after_value = functions.evaluate(layout, register_key)
    after_sinks = sinks(layout)
    flop_keys = {(register_key(name), pin) for name in flop_pins for pin in flop_pins[name]} | \
        {(register_key(name), "CLK") for name in created}
    mismatched = []
    reshaped = []
    for key in set(before_sinks) | set(after_sinks):
        if metal and key in flop_keys:
            continue
        if key not in after_sinks or (key not in before_sinks and key not in new_sinks):
            mismatched.append(f"{key} is missing or unexpected")
            continue
        now = after_value(after_sinks[key][2]) if after_sinks[key][2] else None
        if key in changed or key in added_sinks:
            wanted = new_value(new_sinks[key][2]) if new_sinks[key][2] else None
            if now != wanted and now is not None and wanted is not None:
                reshaped.append(key)
                continue
        else:
            wanted = before_sinks[key]
        if now != wanted:
            mismatched.append(str(key))
    unproven = prove_pairs(layout, after_value, [after_sinks[key][2] for key in reshaped],
                           new, new_value, [new_sinks[key][2] for key in reshaped],
                           functions, args.liberty[0], args.out, "check", args.yosys)
    mismatched.extend(str(reshaped[index]) for index in sorted(unproven))
    print(f"self-check: {len(reshaped)} changed sinks proven in Yosys, {len(unproven)} not")
    if mismatched:
        raise PatchError(f"{len(mismatched)} sinks of the patched layout are wrong: {mismatched[:8]}")

    result = Result()
    result.__dict__.update(cells=cells, new=new, layout=layout, functions=functions, new_value=new_value,
                           patch=patch, positions=positions, chains=chains, roots=roots, changed=changed,
                           candidates=candidates, new_registers=new_registers, created=created,
                           clock_records=clock_records, leaf_candidates=leaf_candidates,
                           removed=removed, flop_pins=flop_pins,
                           new_sinks=new_sinks, pairs=pairs)
    return result


def write_patch(args, result):
    patch, positions, chains, roots = result.patch, result.positions, result.chains, result.roots
    changed, candidates, new_registers = result.changed, result.candidates, result.new_registers
    clock_records, removed, new_sinks = result.clock_records, result.removed, result.new_sinks

    # Edits, for the stage to apply
    with open(os.path.join(args.out, "edits.tsv"), "w") as handle:
        for edit in patch.edits:
            if edit[0] == "inst":
                x, y = positions[edit[1]]
                handle.write(f"inst\t{edit[1]}\t{edit[2]}\t{x}\t{y}\n")
            else:
                handle.write("\t".join(str(field) for field in edit) + "\n")
    with open(os.path.join(args.out, "scan_chains.tsv"), "w") as handle:
        handle.write("chain\tclock\tposition\tregister\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                handle.write(f"{index}\t{roots[index]}\t{position}\t{name}\n")
    with open(os.path.join(args.out, "clock_leaves.tsv"), "w") as handle:
        handle.write("register\tleaf\n")
        for flop in sorted(result.leaf_candidates):
            for net in result.leaf_candidates[flop]:
                handle.write(f"{flop}\t{net}\n")
    with open(os.path.join(args.out, "changes.rpt"), "w") as handle:
        handle.write(f"structurally different sinks: {len(candidates)}\n")
        handle.write(f"changed sinks (not proven equal in Yosys): {len(changed)}\n")
        for key in changed:
            handle.write(f"  changed\t{new_sinks[key][0]}\t{key[1]}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  new\t{name}\n")
        for flop, leaf, driver, master, count in clock_records:
            handle.write(f"  clock\t{flop}\t{leaf}\t{driver} ({master})\t{count} loads\n")
        inverse = sum(1 for inverse, _ in patch.matches.values() if inverse)
        handle.write(f"cone nets matched by function: {len(patch.matches)} ({inverse} through an inverter)\n")
        handle.write(f"reused nets at the fanout limit: {len(patch.over_limit)}\n")
        for net in patch.over_limit:
            handle.write(f"  full\t{net}\n")
        handle.write(f"cells added by the patch: {len(patch.added)}\n")
        handle.write(f"cells removed by the sweep: {len(removed)}\n")
        handle.write(f"revision code pairs, outside the patch: {len(result.pairs['layout'])}\n")
    print(f"patch: {len(changed)} changed sinks, {len(new_registers)} new registers, "
          f"{len(patch.added)} cells added, {len(removed)} removed")


def main():
    args = arguments().parse_args()
    write_patch(args, build_patch(args))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
