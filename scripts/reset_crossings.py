#!/usr/bin/env python3
"""Reset-domain crossings of the RTL (make reset-crossings)"""

import argparse
import itertools
import json
import os
import subprocess
import sys
import time
import fnmatch
import tomllib
import traceback
from pathlib import Path

X = 2
BUF, NOT, AND, OR, XOR, XNOR, MUX, MAJ, PMUX, GEN = range(10)

# Sink classes beside the reset domains, which are numbered from 0
NO_RESET = -1
MACRO = -2
PORT = -3

MAX_VARIABLES = 16
TCL = Path(__file__).with_name("reset_crossings.tcl")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair",
           "$meminit", "$meminit_v2", "$specify2", "$specify3", "$specrule"}
OPAQUE = {"$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr",
          "$shift", "$shiftx"}


class CheckError(Exception):
    pass


def load_settings(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        if "design" in settings:
            design = json.loads(Path(settings["design"]).read_text())
            for key in ("top", "files", "reset"):
                settings.setdefault(key, design[key])
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the settings {path}: {error}")
    for key in ("top", "files", "reset", "reset_synchronizers"):
        if key not in settings:
            raise CheckError(f"the settings {path} give no {key}")
    settings["liberty"] = [os.path.expandvars(name) for name in settings.get("liberty", [])]
    for name in settings["files"] + settings["liberty"]:
        if not Path(name).is_file():
            raise CheckError(f"missing file {name}")
    return settings


def elaborate(settings, work):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.json"
    log = work / "yosys.log"
    netlist.unlink(missing_ok=True)
    parameters = [f"-G {name}={value}" for name, value in settings.get("parameters", {}).items()]
    env = dict(os.environ,
               RDC_TOP=settings["top"],
               RDC_FILES=" ".join(settings["files"]),
               RDC_LIBERTY=" ".join(settings["liberty"]),
               RDC_PARAMETERS=" ".join(parameters),
               RDC_SYNC=" ".join(settings.get("synchronizers", [])),
               RDC_RESET_SYNC=" ".join(settings["reset_synchronizers"]),
               RDC_NETLIST=str(netlist))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(TCL)], env=env,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys did not run: {error}")
    if result.returncode != 0 or not netlist.is_file():
        last = result.stderr.strip().splitlines()[-1:]
        raise CheckError(f"yosys failed (exit code {result.returncode}, {' '.join(last) or 'no message'}), "
                         f"see {log}")
    try:
        return json.loads(netlist.read_text())
    except ValueError as error:
        raise CheckError(f"cannot parse {netlist}: {error}")


def clean_name(name):
    name = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
    return name.lstrip(".")


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


def to_int(values, signed=False):
    number = 0
    for position, value in enumerate(values):
        number |= value << position
    if signed and values and values[-1]:
        number -= 1 << len(values)
    return number


def generic_value(extra, values):
    operation = extra[0]
    if operation == "mul":
        half = len(values) // 2
        if all(value == 0 for value in values[:half]) or all(value == 0 for value in values[half:]):
            return 0
        if X in values:
            return X
        return (to_int(values[:half]) * to_int(values[half:]) >> (half - 1)) & 1
    if operation == "compare" and X not in values:
        _, test, signed = extra
        half = len(values) // 2
        a = to_int(values[:half], signed)
        b = to_int(values[half:], signed)
        return int({"$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[test])
    return X


def node_value(kind, values, extra):
    if kind == BUF:
        return values[0]
    if kind == NOT:
        return X if values[0] == X else 1 - values[0]
    if kind == AND:
        return 0 if 0 in values else (X if X in values else 1)
    if kind == OR:
        return 1 if 1 in values else (X if X in values else 0)
    if kind in (XOR, XNOR):
        if X in values:
            return X
        return (sum(values) + (kind == XNOR)) & 1
    if kind == MUX:
        a, b, select = values
        if select != X:
            return b if select else a
        return a if a == b else X
    if kind == MAJ:
        ones = values.count(1)
        zeros = values.count(0)
        return 1 if ones >= 2 else (0 if zeros >= 2 else X)
    if kind == PMUX:
        count = extra
        default = values[0]
        cases = values[1:1 + count]
        selects = values[1 + count:]
        if 1 in selects:
            return cases[selects.index(1)]
        candidates = [default] + [case for case, select in zip(cases, selects) if select == X]
        first = candidates[0]
        return first if all(value == first for value in candidates) else X
    return generic_value(extra, values)


def live_inputs(kind, inputs, extra, value):
    """Inputs of a node that can still change its output under the constants in value"""
    if kind == MUX:
        select = value[inputs[2]]
        if select == 0:
            return inputs[:1]
        if select == 1:
            return inputs[1:2]
        return inputs
    if kind == PMUX:
        count = extra
        selects = inputs[1 + count:]
        chosen = [position for position, bit in enumerate(selects) if value[bit] == 1]
        if chosen:
            return [inputs[1 + chosen[0]]]
        cases = [inputs[1 + position] for position, bit in enumerate(selects) if value[bit] != 0]
        return [inputs[0]] + cases + list(selects)
    return inputs


class Flop:
    def __init__(self, name, q, clock, pins, resets, sync, reset_sync):
        self.name = name
        self.q = q
        self.clock = clock
        self.pins = pins
        self.resets = resets
        self.sync = sync
        self.reset_sync = reset_sync
        self.domains = [None] * len(q)


class Netlist:
    def __init__(self, data, settings):
        modules = data.get("modules", {})
        top = settings["top"]
        if top not in modules:
            raise CheckError(f"the netlist has no module {top}")
        self.module = modules[top]
        self.modules = modules
        self.settings = settings
        self.next_bit = 2
        for net in self.module["netnames"].values():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.next_bit = max(self.next_bit, bit + 1)
        for cell in self.module["cells"].values():
            for signal in cell["connections"].values():
                for bit in signal:
                    if isinstance(bit, int):
                        self.next_bit = max(self.next_bit, bit + 1)
        self.nodes = []
        self.driver = {}
        self.state = {}
        self.flops = []
        self.gates = []
        self.macro_pins = []
        self.port_sinks = []
        self.memory_writes = []
        self.input_ports = {}
        self.output_ports = {}
        self.names = {}
        self.read_names()
        self.read_ports()
        for name, cell in self.module["cells"].items():
            self.read_cell(clean_name(name), cell)
        self.order()

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def bits(self, signal):
        result = []
        for bit in signal:
            if isinstance(bit, int):
                result.append(bit)
            elif bit in ("0", "1"):
                result.append(int(bit))
            else:
                result.append(self.new_bit())
        return result

    def add(self, kind, inputs, output=None, extra=None):
        if output is None:
            output = self.new_bit()
        if output < 2 or output in self.driver or output in self.state:
            raise CheckError(f"net {self.name(output)} has more than one driver")
        self.driver[output] = len(self.nodes)
        self.nodes.append((kind, list(inputs), output, extra))
        return output

    # Names
    def read_names(self):
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if width == 1 else f"{name}[{offset + position}]"
                rank = (name.count("."), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

    def name(self, bit):
        if bit in self.names:
            return self.names[bit][1]
        return f"net {bit}"

    def read_ports(self):
        for name, port in self.module["ports"].items():
            width = len(port["bits"])
            for position, bit in enumerate(port["bits"]):
                label = name if width == 1 else f"{name}[{position}]"
                if not isinstance(bit, int):
                    continue
                if port["direction"] in ("input", "inout"):
                    self.input_ports[bit] = label
                if port["direction"] in ("output", "inout"):
                    self.output_ports[bit] = name
                    self.port_sinks.append((bit, name))

    # Cells
    def read_cell(self, name, cell):
        kind = cell["type"]
        if kind in IGNORED:
            return
        parameters = cell.get("parameters", {})
        connections = {pin: self.bits(signal) for pin, signal in cell["connections"].items()}

        def number(key, default=0):
            text = parameters.get(key)
            if text is None:
                return default
            try:
                return int(text, 2)
            except ValueError:
                raise CheckError(f"cell {name} ({kind}) has a parameter {key} of {text!r}")

        if kind in FLOPS:
            self.read_flop(name, kind, cell, connections, number)
        elif kind in ("$memrd", "$memrd_v2"):
            memory = clean_name(parameters.get("MEMID", name))
            if number("CLK_ENABLE"):
                raise CheckError(f"memory {memory} has a clocked read port, which the check does not model")
            address = connections.get("ADDR", []) + connections.get("EN", [])
            for bit in connections["DATA"]:
                self.add(GEN, address, bit, ("memory", memory))
        elif kind in ("$memwr", "$memwr_v2"):
            memory = clean_name(parameters.get("MEMID", name))
            for pin in ("ADDR", "DATA", "EN", "CLK"):
                for bit in connections.get(pin, []):
                    self.memory_writes.append((bit, f"memory {memory}"))
        elif kind.startswith("$"):
            self.read_logic(name, kind, connections, number)
        elif kind in self.modules and self.modules[kind].get("attributes", {}).get("blackbox"):
            self.read_blackbox(name, kind, connections)
        else:
            raise CheckError(f"cell {name} is of type {kind}, which is neither logic nor a library cell")

    def read_flop(self, name, kind, cell, connections, number):
        q = connections["Q"]
        latch = "latch" in kind
        clock = connections["EN" if latch else "CLK"]
        pins = list(connections["D"])
        for pin in ("SRST", "CE") + (() if latch else ("EN",)):
            pins += connections.get(pin, [])
        resets = [[] for _ in q]
        if "ARST" in connections:
            value = number("ARST_VALUE")
            for position in range(len(q)):
                resets[position].append((connections["ARST"][0], number("ARST_POLARITY"),
                                         (value >> position) & 1))
        if "ALOAD" in connections:
            for position, bit in enumerate(connections["AD"]):
                if bit not in (0, 1):
                    raise CheckError(f"{name} loads a non-constant value asynchronously, so its "
                                     "reset value cannot be decided")
                resets[position].append((connections["ALOAD"][0], number("ALOAD_POLARITY"), bit))
        if "SET" in connections:
            for position in range(len(q)):
                resets[position].append((connections["SET"][position], number("SET_POLARITY"), 1))
                resets[position].append((connections["CLR"][position], number("CLR_POLARITY"), 0))
        attributes = cell.get("attributes", {})
        flop = Flop(name, q, clock, pins, resets, "rdc_sync" in attributes,
                    "rdc_reset_sync" in attributes)
        index = len(self.flops)
        self.flops.append(flop)
        for position, bit in enumerate(q):
            if bit < 2 or bit in self.driver or bit in self.state:
                raise CheckError(f"net {self.name(bit)} has more than one driver")
            self.state[bit] = (index, position)

    def read_blackbox(self, name, kind, connections):
        ports = self.modules[kind]["ports"]
        direction = {pin: ports.get(pin, {}).get("direction") for pin in connections}
        if None in direction.values():
            raise CheckError(f"cell {name} ({kind}) has a pin that its library cell lacks")
        inputs = [pin for pin in connections if direction[pin] in ("input", "inout")]
        outputs = [pin for pin in connections if direction[pin] in ("output", "inout")]
        gate_output = self.settings.get("clock_gates", {}).get(kind)
        pad_inputs = [bit for pin in connections for bit in connections[pin] if bit in self.input_ports]
        pad_outputs = [bit for pin in connections for bit in connections[pin] if bit in self.output_ports]
        if gate_output:
            self.gates.append((name, connections[gate_output][0],
                               [bit for pin in inputs for bit in connections[pin]]))
        elif pad_inputs or pad_outputs:
            if len(pad_inputs) > 1:
                raise CheckError(f"pad {name} joins more than one input port bit")
            for pin in outputs:
                for bit in connections[pin]:
                    if pad_inputs and bit not in self.output_ports and bit not in self.input_ports:
                        self.add(BUF, pad_inputs, bit)
            if pad_outputs:
                port = self.output_ports[pad_outputs[0]]
                for pin in inputs:
                    for bit in connections[pin]:
                        if bit not in self.input_ports:
                            self.port_sinks.append((bit, port))
        else:
            for pin in inputs:
                for bit in connections[pin]:
                    self.macro_pins.append((bit, f"{name}.{pin}"))

    def read_logic(self, name, kind, connections, number):
        a = connections.get("A", [])
        b = connections.get("B", [])
        y = connections.get("Y", [])
        a_signed = bool(number("A_SIGNED"))
        b_signed = bool(number("B_SIGNED"))
        width = len(y)

        def flag(inputs_bit):
            for bit in y[1:]:
                self.add(BUF, [0], bit)
            return inputs_bit

        if kind in ("$not", "$pos"):
            for bit, source in zip(y, extend(a, width, a_signed)):
                self.add(NOT if kind == "$not" else BUF, [source], bit)
        elif kind in ("$and", "$or", "$xor", "$xnor"):
            gate = {"$and": AND, "$or": OR, "$xor": XOR, "$xnor": XNOR}[kind]
            for bit, left, right in zip(y, extend(a, width, a_signed), extend(b, width, b_signed)):
                self.add(gate, [left, right], bit)
        elif kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor"):
            gate = {"$reduce_and": AND, "$reduce_or": OR, "$reduce_bool": OR, "$reduce_xor": XOR,
                    "$reduce_xnor": XNOR}[kind]
            self.add(gate, a, flag(y[0]))
        elif kind == "$logic_not":
            self.add(NOT, [self.add(OR, a)], flag(y[0]))
        elif kind in ("$logic_and", "$logic_or"):
            gate = AND if kind == "$logic_and" else OR
            self.add(gate, [self.add(OR, a), self.add(OR, b)], flag(y[0]))
        elif kind in ("$eq", "$eqx", "$ne", "$nex"):
            size = max(len(a), len(b))
            signed = a_signed and b_signed
            equal = kind in ("$eq", "$eqx")
            pairs = [self.add(XNOR if equal else XOR, [left, right])
                     for left, right in zip(extend(a, size, signed), extend(b, size, signed))]
            self.add(AND if equal else OR, pairs, flag(y[0]))
        elif kind in ("$lt", "$le", "$gt", "$ge"):
            size = max(len(a), len(b))
            signed = a_signed and b_signed
            inputs = extend(a, size, signed) + extend(b, size, signed)
            self.add(GEN, inputs, flag(y[0]), ("compare", kind, signed))
        elif kind in ("$add", "$sub", "$neg"):
            signed = a_signed and b_signed if kind != "$neg" else a_signed
            if kind == "$neg":
                left, right = [0] * width, extend(a, width, signed)
            else:
                left, right = extend(a, width, signed), extend(b, width, signed)
            carry = 0
            if kind != "$add":
                right = [self.add(NOT, [bit]) for bit in right]
                carry = 1
            for position, bit in enumerate(y):
                self.add(XOR, [left[position], right[position], carry], bit)
                if position + 1 < width:
                    carry = self.add(MAJ, [left[position], right[position], carry])
        elif kind == "$mul":
            signed = a_signed and b_signed
            left, right = extend(a, width, signed), extend(b, width, signed)
            for position, bit in enumerate(y):
                self.add(GEN, left[:position + 1] + right[:position + 1], bit, ("mul",))
        elif kind in OPAQUE:
            for bit in y:
                self.add(GEN, a + b, bit, ("opaque",))
        elif kind == "$mux":
            select = connections["S"][0]
            for bit, left, right in zip(y, a, b):
                self.add(MUX, [left, right, select], bit)
        elif kind == "$bwmux":
            for bit, left, right, select in zip(y, a, b, connections["S"]):
                self.add(MUX, [left, right, select], bit)
        elif kind == "$pmux":
            selects = connections["S"]
            for position, bit in enumerate(y):
                cases = [b[case * width + position] for case in range(len(selects))]
                self.add(PMUX, [a[position]] + cases + selects, bit, len(selects))
        elif kind == "$bmux":
            selects = connections["S"]
            for position, bit in enumerate(y):
                level = [a[entry * width + position] for entry in range(1 << len(selects))]
                for depth, select in enumerate(selects):
                    last = depth == len(selects) - 1
                    level = [self.add(MUX, [level[pair], level[pair + 1], select], bit if last else None)
                             for pair in range(0, len(level), 2)]
                if not selects:
                    self.add(BUF, level, bit)
        elif kind == "$demux":
            selects = connections["S"]
            inverted = [self.add(NOT, [select]) for select in selects]
            size = len(a)
            for case in range(1 << len(selects)):
                literals = [selects[depth] if (case >> depth) & 1 else inverted[depth]
                            for depth in range(len(selects))]
                chosen = self.add(AND, literals) if literals else 1
                for position in range(size):
                    self.add(AND, [a[position], chosen], y[case * size + position])
        else:
            raise CheckError(f"cell {name} is of type {kind}, which the check does not model")

    def order(self):
        users = {}
        pending = []
        for index, (_, inputs, _, _) in enumerate(self.nodes):
            count = 0
            for bit in set(inputs):
                if bit in self.driver:
                    users.setdefault(bit, []).append(index)
                    count += 1
            pending.append(count)
        ready = [index for index, count in enumerate(pending) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for user in users.get(self.nodes[index][2], ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) < len(self.nodes):
            stuck = sorted({self.name(self.nodes[index][2]) for index, count in enumerate(pending)
                            if count and self.nodes[index][2] in self.names})
            raise CheckError(f"combinational loop through {len(self.nodes) - len(ordered)} nodes, "
                             f"for example {', '.join(stuck[:5])}")
        self.nodes = [self.nodes[index] for index in ordered]
        self.driver = {node[2]: position for position, node in enumerate(self.nodes)}

    # Propagation
    def propagate(self, constants, sources=None):
        """Three-valued values of every net, and the sources (a bit mask) that can still change each"""
        value = bytearray([X]) * self.next_bit
        value[0] = 0
        value[1] = 1
        for bit, level in constants.items():
            value[bit] = level
        mask = [0] * self.next_bit if sources is not None else None
        if sources is not None:
            for bit, source in sources.items():
                if value[bit] == X:
                    mask[bit] = source
        for kind, inputs, output, extra in self.nodes:
            if kind == MUX:
                left, right, select = inputs
                s = value[select]
                if s == 0:
                    level = value[left]
                elif s == 1:
                    level = value[right]
                else:
                    level = value[left] if value[left] == value[right] else X
            elif kind == AND:
                level = 1
                for bit in inputs:
                    if value[bit] == 0:
                        level = 0
                        break
                    if value[bit] == X:
                        level = X
            elif kind == OR:
                level = 0
                for bit in inputs:
                    if value[bit] == 1:
                        level = 1
                        break
                    if value[bit] == X:
                        level = X
            elif kind == BUF:
                level = value[inputs[0]]
            elif kind == NOT:
                level = value[inputs[0]]
                if level != X:
                    level = 1 - level
            else:
                level = node_value(kind, [value[bit] for bit in inputs], extra)
            value[output] = level
            if mask is None or level != X:
                continue
            if kind == MUX or kind == PMUX:
                inputs = live_inputs(kind, inputs, extra, value)
            source = 0
            for bit in inputs:
                source |= mask[bit]
            mask[output] = source
        return value, mask

    def path(self, bit, source, value, mask, ends):
        """Named nets on one live path from a source's outputs back from a sink pin"""
        names = []
        while bit not in ends and bit in self.driver:
            kind, inputs, _, extra = self.nodes[self.driver[bit]]
            following = [input_bit for input_bit in live_inputs(kind, inputs, extra, value)
                         if mask[input_bit] & source]
            if not following:
                break
            bit = following[0]
            if bit in self.names and bit not in ends:
                names.append(self.name(bit))
        return names[::-1]


class Domains:
    """Reset domains of the flops, and which domains each combination of reset inputs asserts"""

    def __init__(self, netlist, settings):
        self.netlist = netlist
        self.hold = {}
        for port, level in settings.get("hold", {}).items():
            bits = [bit for bit, label in netlist.input_ports.items() if label.split("[")[0] == port]
            if not bits:
                raise CheckError(f"the design has no input port {port} to hold")
            for bit in bits:
                self.hold[bit] = level
        self.base, _ = netlist.propagate(self.hold)
        self.labels = {}
        self.keys = []
        self.index = {}
        for flop in netlist.flops:
            for position, resets in enumerate(flop.resets):
                pins = set()
                for bit, polarity, _ in resets:
                    level = self.base[bit]
                    if level == polarity:
                        raise CheckError(f"{flop.name} is held in reset in functional mode")
                    if level == X:
                        pins.add(self.root(bit, polarity))
                if pins:
                    key = frozenset(pins)
                    if key not in self.index:
                        self.index[key] = len(self.keys)
                        self.keys.append(key)
                    flop.domains[position] = self.index[key]
        self.names = [" + ".join(sorted(self.pin_name(pin) for pin in key)) for key in self.keys]
        self.find_variables()
        self.enumerate(settings)

    def root(self, bit, polarity):
        netlist = self.netlist
        chain = [bit]
        while bit in netlist.driver:
            kind, inputs, _, _ = netlist.nodes[netlist.driver[bit]]
            if kind == BUF:
                bit = inputs[0]
            elif kind == NOT:
                bit = inputs[0]
                polarity ^= 1
            elif kind == MUX and self.base[inputs[2]] != X:
                bit = inputs[self.base[inputs[2]]]
            else:
                break
            chain.append(bit)
        # The domain takes the least hierarchical name on the way, nearest the flops on a tie
        named = [link for link in chain if link in netlist.names]
        if named and (bit, polarity) not in self.labels:
            label = netlist.name(min(named, key=lambda link: netlist.names[link][0][0]))
            self.labels[bit, polarity] = label + (" (high)" if polarity else "")
        return bit, polarity

    def pin_name(self, pin):
        bit, polarity = pin
        return self.labels.get(pin) or self.netlist.name(bit) + (" (high)" if polarity else "")

    def describe(self, bit):
        netlist = self.netlist
        if bit in netlist.input_ports:
            return netlist.input_ports[bit]
        flop, position = netlist.state[bit]
        flop = netlist.flops[flop]
        return flop.name if len(flop.q) == 1 else f"{flop.name}[{position}]"

    def find_variables(self):
        netlist = self.netlist
        self.variables = []
        self.registers = []
        seen = set()
        stack = [bit for key in self.keys for bit, _ in key]
        while stack:
            bit = stack.pop()
            if bit in seen or bit < 2 or bit in self.hold:
                continue
            seen.add(bit)
            if bit in netlist.driver:
                kind, inputs, _, extra = netlist.nodes[netlist.driver[bit]]
                if kind == GEN and extra[0] == "memory":
                    raise CheckError(f"the reset net {netlist.name(bit)} is read from memory {extra[1]}, "
                                     "so its domain cannot be decided")
                if self.base[bit] == X:
                    stack += live_inputs(kind, inputs, extra, self.base)
            elif bit in netlist.state:
                flop, position = netlist.state[bit]
                flop = netlist.flops[flop]
                if not flop.reset_sync:
                    self.variables.append(bit)
                    self.registers.append(bit)
                stack += [pin for pin, _, _ in flop.resets[position]]
            elif bit in netlist.input_ports:
                self.variables.append(bit)
            else:
                raise CheckError(f"the reset net {netlist.name(bit)} is driven by a macro, a memory or "
                                 "nothing, so its domain cannot be decided")
        if len(self.variables) > MAX_VARIABLES:
            raise CheckError(f"the resets depend on {len(self.variables)} inputs and registers, more than "
                             f"the {MAX_VARIABLES} that the check enumerates")
        self.variables.sort(key=self.describe)

    def evaluate(self, bit, assignment, memo):
        if bit in memo:
            return memo[bit]
        netlist = self.netlist
        if bit < 2:
            level = bit
        elif bit in self.hold:
            level = self.hold[bit]
        elif bit in assignment:
            level = assignment[bit]
        elif bit in netlist.driver:
            kind, inputs, _, extra = netlist.nodes[netlist.driver[bit]]
            level = node_value(kind, [self.evaluate(input_bit, assignment, memo) for input_bit in inputs],
                               extra)
        elif bit in netlist.state:
            flop, position = netlist.state[bit]
            level = X
            for pin, polarity, reset_value in netlist.flops[flop].resets[position]:
                if self.evaluate(pin, assignment, memo) == polarity:
                    level = reset_value
        else:
            level = X
        memo[bit] = level
        return level

    def enumerate(self, settings):
        netlist = self.netlist
        reset = settings["reset"]
        reset_bits = [bit for bit, label in netlist.input_ports.items() if label == reset["port"]]
        reset_level = 0 if reset.get("active", "low") == "low" else 1
        reset_values = {}
        for bit in self.registers:
            flop, position = netlist.state[bit]
            reset_values[bit] = netlist.flops[flop].resets[position]
        self.cases = []
        for levels in itertools.product((0, 1), repeat=len(self.variables)):
            assignment = dict(zip(self.variables, levels))
            memo = {}
            asserted = set()
            for index, key in enumerate(self.keys):
                if any(self.evaluate(bit, assignment, memo) == polarity for bit, polarity in key):
                    asserted.add(index)
            # Neither the pins' receivers nor the macros' contents keep their state through the chip reset
            if any(assignment.get(bit) == reset_level for bit in reset_bits):
                asserted |= {PORT, MACRO}
            # A register that its own reset clears cannot hold another value, nor is it a timed constant
            constants = {}
            consistent = True
            for bit in self.registers:
                cleared = [value for pin, polarity, value in reset_values[bit]
                           if self.evaluate(pin, assignment, memo) == polarity]
                if cleared:
                    consistent = consistent and assignment[bit] == cleared[0]
                else:
                    constants[bit] = assignment[bit]
            if consistent:
                self.cases.append((assignment, frozenset(asserted), constants))
        for index, name in enumerate(self.names):
            if not any(index in asserted for _, asserted, _ in self.cases):
                raise CheckError(f"no combination of {len(self.variables)} reset inputs asserts {name}")

    def implied(self, first, second):
        return all(second in asserted for _, asserted, _ in self.cases if first in asserted)

    def quiet_case(self):
        return min(self.cases, key=lambda case: len(case[1]))

    def asserted_by(self, index):
        """Single inputs that assert a domain from the quietest case, registers that they clear aside"""
        quiet, quiet_asserted, _ = self.quiet_case()
        causes = []
        for bit in self.variables:
            for assignment, asserted, constants in self.cases:
                if (assignment[bit] != quiet[bit] and index in asserted and index not in quiet_asserted
                        and all(assignment[other] == quiet[other] for other in self.variables
                                if other != bit and (other in constants or other not in self.registers))):
                    causes.append(f"{self.describe(bit)} {'high' if assignment[bit] else 'low'}")
                    break
        return causes


class Check:
    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.build_sources()
        self.build_sinks()

    def build_sources(self):
        self.source_names = []
        self.source_domain = []
        self.source_bits = {}
        index = {}
        for flop in self.netlist.flops:
            for bit, domain in zip(flop.q, flop.domains):
                if domain is None:
                    continue
                key = (flop.name, domain)
                if key not in index:
                    index[key] = len(self.source_names)
                    self.source_names.append(flop.name)
                    self.source_domain.append(domain)
                self.source_bits[bit] = 1 << index[key]
        self.source_ends = set(self.source_bits)

    def build_sinks(self):
        netlist = self.netlist
        self.sink_names = []
        self.sink_domain = []
        self.sink_pins = []
        index = {}

        def add(bit, name, domain):
            key = (name, domain)
            if key not in index:
                index[key] = len(self.sink_names)
                self.sink_names.append(name)
                self.sink_domain.append(domain)
            self.sink_pins.append((bit, index[key]))

        clocked = {}
        for flop in netlist.flops:
            domains = [NO_RESET if domain is None else domain for domain in flop.domains]
            for bit in flop.clock:
                clocked.setdefault(bit, set()).update(domains)
            if flop.sync or flop.reset_sync:
                continue
            for bit, domain in zip(flop.pins, domains):
                add(bit, flop.name, domain)
            for domain in set(domains):
                for bit in flop.pins[len(domains):] + flop.clock:
                    add(bit, flop.name, domain)
        for bit, name in netlist.memory_writes:
            add(bit, name, NO_RESET)
        for bit, name in netlist.macro_pins:
            add(bit, name, MACRO)
        for bit, name in netlist.port_sinks:
            add(bit, f"port {name}", PORT)

        # A clock gate takes the domains of the flops on its gated clock
        buffers = {}
        for kind, inputs, output, _ in netlist.nodes:
            if kind in (BUF, NOT):
                buffers.setdefault(inputs[0], []).append(output)
        for name, gated, enables in netlist.gates:
            domains = set()
            clocks = [gated]
            seen = set()
            while clocks:
                clock = clocks.pop()
                if clock in seen:
                    continue
                seen.add(clock)
                domains |= clocked.get(clock, set())
                for other_name, other_gated, other_enables in netlist.gates:
                    if clock in other_enables:
                        clocks.append(other_gated)
                clocks += buffers.get(clock, [])
            for domain in domains or {NO_RESET}:
                for bit in enables:
                    add(bit, name, domain)

    def run(self):
        netlist = self.netlist
        domains = self.domains
        groups = {}
        for assignment, asserted, constants in domains.cases:
            groups.setdefault(tuple(sorted(constants.items())), []).append(asserted)
        self.crossings = {}
        self.unreset = {}
        every_sink_domain = set(self.sink_domain)
        for constants, cases in groups.items():
            # Sources that cross into each sink domain in some case with these constants
            crossing = {}
            for sink_domain in every_sink_domain:
                source = 0
                for index, domain in enumerate(self.source_domain):
                    if any(domain in asserted and sink_domain not in asserted for asserted in cases):
                        source |= 1 << index
                crossing[sink_domain] = source
            if not any(crossing.values()):
                continue
            levels = dict(domains.hold)
            levels.update(constants)
            value, mask = netlist.propagate(levels, self.source_bits)
            for bit, sink in self.sink_pins:
                reached = mask[bit] & crossing[self.sink_domain[sink]]
                while reached:
                    low = reached & -reached
                    reached ^= low
                    source = low.bit_length() - 1
                    key = (source, sink)
                    table = self.unreset if self.sink_domain[sink] == NO_RESET else self.crossings
                    if key not in table:
                        table[key] = (netlist.path(bit, low, value, mask, self.source_ends), constants)

    def report(self):
        netlist = self.netlist
        domains = self.domains
        names = domains.names

        def domain_name(domain):
            return {NO_RESET: "no reset", MACRO: "macro", PORT: "output port"}.get(domain, None) or names[domain]

        flops = sum(len(flop.q) for flop in netlist.flops)
        reset_flops = sum(domain is not None for flop in netlist.flops for domain in flop.domains)
        print(f"reset-crossings: {self.netlist.settings['top']}, {flops} flop bits, {reset_flops} of them "
              f"in {len(names)} reset domains, {len(domains.variables)} reset inputs "
              f"({', '.join(domains.describe(bit) for bit in domains.variables)})")
        for index in sorted(range(len(names)), key=lambda index: names[index]):
            count = sum(domain == index for flop in netlist.flops for domain in flop.domains)
            implied = [names[other] for other in range(len(names))
                       if other != index and domains.implied(index, other)]
            print(f"domain {names[index]}: {count} flop bits, asserted by "
                  f"{' or '.join(domains.asserted_by(index)) or 'a combination only'}, "
                  f"which also asserts {', '.join(sorted(implied)) or 'no other domain'}")

        # Accepted crossings: a source domain and sink patterns, each with its written reason
        rules = netlist.settings.get("accepted", [])
        for rule in rules:
            if not rule.get("reason") or not rule.get("source_domain") or not rule.get("sinks"):
                raise CheckError(f"accepted entry without source_domain, sinks and reason: {rule}")
            rule["matched"] = 0
        accepted = {}
        for key in list(self.crossings):
            source, sink = key
            for rule in rules:
                if (names[self.source_domain[source]] == rule["source_domain"]
                        and any(fnmatch.fnmatchcase(self.sink_names[sink], pattern) for pattern in rule["sinks"])):
                    rule["matched"] += 1
                    accepted[key] = (self.crossings.pop(key), rule)
                    break
        for rule in rules:
            if not rule["matched"]:
                raise CheckError(f"accepted entry matches no crossing: {rule['source_domain']} -> {rule['sinks']}")

        for (source, sink), (path, _) in sorted(self.crossings.items(), key=lambda item: (
                names[self.source_domain[item[0][0]]], self.source_names[item[0][0]],
                self.sink_names[item[0][1]])):
            via = f" via {', '.join(path[:4])}" if path else ""
            print(f"unsafe  {self.source_names[source]} ({names[self.source_domain[source]]}) -> "
                  f"{self.sink_names[sink]} ({domain_name(self.sink_domain[sink])}){via}")
        for (source, sink), (_, rule) in sorted(accepted.items(), key=lambda item: (
                self.source_names[item[0][0]], self.sink_names[item[0][1]])):
            print(f"accepted  {self.source_names[source]} ({names[self.source_domain[source]]}) -> "
                  f"{self.sink_names[sink]} ({domain_name(self.sink_domain[sink])})")
        for rule in rules:
            print(f"reset-crossings: {rule['matched']} crossings accepted from {rule['source_domain']}: "
                  f"{rule['reason']}")

        unreset = {}
        for source, sink in self.unreset:
            unreset.setdefault(self.sink_names[sink], set()).add(names[self.source_domain[source]])
        for name in sorted(unreset):
            print(f"no reset  {name} <- {', '.join(sorted(unreset[name]))}")
        print(f"reset-crossings: {len(unreset)} registers without reset reached from reset domains "
              "(listed, not failures)")

        registers = {self.source_names[source] for source, _ in self.crossings}
        print(f"reset-crossings: {len(self.crossings)} unsafe crossings from {len(registers)} registers")
        return len(self.crossings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/reset_crossings.toml")
    parser.add_argument("--work", default="build/reset_crossings")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        settings = load_settings(args.settings)
        data = elaborate(settings, Path(args.work))
        netlist = Netlist(data, settings)
        domains = Domains(netlist, settings)
        check = Check(netlist, domains)
        check.run()
        unsafe = check.report()
    except CheckError as error:
        print(f"reset-crossings: FAIL, {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("reset-crossings: FAIL, the check stopped on an internal error")
        return 2
    print(f"reset-crossings: {'FAIL' if unsafe else 'PASS'} in {time.monotonic() - start:.1f} s")
    return 1 if unsafe else 0


if __name__ == "__main__":
    sys.exit(main())
