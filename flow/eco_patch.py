#!/usr/bin/env python3
"""Functional ECO patch from two syntheses onto a routed netlist.

The change set is every endpoint (register, output port, macro or clock-gate input) whose
function differs between the frozen synthesis and the patched one. Each changed cone is taken
from the patched synthesis only back to nets that the start netlist already computes, and where
the change enters below an existing net (a limit operand, say) only that net's loads inside the
changed cones are moved to the new one, so the start netlist keeps its own logic after it.
Candidates are found by simulating every netlist on the same random values of its ports,
registers and macro outputs, in functional mode (scan enable and test mode low). A SAT solver
then proves each substitution (with the new registers at 0) before it is used. At the end the
patched start netlist is simulated again, every changed endpoint and every new register's input
is proved equal to the patched synthesis, and the script fails on any difference or on a
solver that gives no answer.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Each source gets the same value in every netlist. Half of the patterns hold the new registers
# at 0 (the frozen behaviour), the other half give them values too. Within each half, a quarter of
# the patterns sets a source with probability 1/16 and a quarter with 15/16, so that decodes of
# wide words (an address equal to 0, say) are reached as well.
BLOCK = 512
HALF = 4 * BLOCK
WIDTH = 2 * HALF
MASK = (1 << WIDTH) - 1
BASE_MASK = (1 << HALF) - 1
FUNCTIONAL_ZERO = ("scan_en", "test_mode")


def fail(message):
    print(f"eco_patch: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parse_liberty(text, cells)
    return cells


def parse_liberty(text, cells):
    cell = None
    stack = []
    pin = None
    for raw in text.splitlines():
        line = raw.strip()
        match = re.match(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", line)
        if match:
            kind, name = match.group(1), match.group(2).strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = {"inputs": [], "outputs": {}, "ff": None, "icg": False, "macro": False, "buses": {}}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                pin = {"name": name, "kind": kind}
            elif kind == "ff" and cell is not None:
                names = [part.strip() for part in name.split(",")]
                cell["ff"] = {"vars": names, "next": None}
            continue
        closing = re.sub(r'"[^"]*"', "", line).count("}")
        if closing and not line.startswith("}"):
            stack = stack[:len(stack) - closing]
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else None
            if kind in ("pin", "bus") and stack and stack[-1] == "cell" and pin is not None:
                direction = pin.get("direction")
                if pin["kind"] == "bus":
                    cell["macro"] = True
                    cell["buses"][pin["name"]] = direction
                elif direction == "output":
                    cell["outputs"][pin["name"]] = pin.get("function")
                elif direction == "input":
                    cell["inputs"].append(pin["name"])
                pin = None
            if kind == "cell":
                cell = None
            continue
        if cell is None:
            continue
        match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not match:
            continue
        key, value = match.group(1), match.group(2).strip()
        if key == "clock_gating_integrated_cell":
            cell["icg"] = True
        elif key == "memory" or key == "interface_timing":
            cell["macro"] = True
        elif pin is not None and stack[-1] in ("pin", "bus") and key in ("direction", "function"):
            pin[key] = value
        elif key == "next_state" and cell.get("ff") is not None and stack and stack[-1] == "ff":
            cell["ff"]["next"] = value


def compile_function(expression):
    """Liberty Boolean function to a Python expression over big integers."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    if "'" in text:
        fail(f"unsupported function syntax: {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    return names, compile(f"({text}) & MASK", expression, "eval")


# Verilog netlists
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F_]+|\d+|[(){}.,;\[\]:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = re.sub(r"\s+", "", token[1:])
        yield token


def read_netlist(path, library):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    netlist = {"inputs": [], "outputs": [], "cells": {}}
    position = 0
    bus_width = {}

    def declare(kind, start):
        names = []
        index = start
        low = high = None
        if stream[index] == "[":
            high, low = int(stream[index + 1]), int(stream[index + 3])
            index += 5
        while stream[index] != ";":
            if stream[index] != ",":
                names.append(stream[index])
            index += 1
        for name in names:
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                bus_width[name] = (high, low)
            if kind == "input":
                netlist["inputs"].extend(bits)
            elif kind == "output":
                netlist["outputs"].extend(bits)
        return index + 1

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "wire", "inout"):
            if token == "inout":
                fail(f"{path}: inout ports are not handled")
            position = declare(token, position + 1)
            continue
        if token in ("module", "endmodule"):
            if token == "module":
                while stream[position] != ";":
                    position += 1
            position += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        master, name = token, stream[position + 1]
        if master not in library:
            fail(f"{path}: cell {master} of {name} has no Liberty view")
        if stream[position + 2] != "(":
            fail(f"{path}: unexpected text after {master} {name}")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                fail(f"{path}: unexpected {stream[position]} in {name}")
            pin = stream[position + 1]
            position += 3
            nets = []
            if stream[position] == "{":
                position += 1
                while stream[position] != "}":
                    if stream[position] != ",":
                        nets.append(stream[position])
                    position += 1
                position += 1
            elif stream[position] != ")":
                nets.append(stream[position])
                position += 1
            position += 1
            if pin not in library[master]["buses"]:
                if len(nets) != 1:
                    fail(f"{path}: pin {pin} of {name} is not a bus")
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        position += 2
        netlist["cells"][name] = {"master": master, "pins": pins}
    for name in bus_width:
        pass
    return netlist


# Simulation
def source_value(key, new_source=False):
    digest = hashlib.sha256(key.encode()).digest()
    generator = random.Random(int.from_bytes(digest[:8], "little"))
    value = 0
    for half in range(2):
        words = [generator.getrandbits(BLOCK) for _ in range(2)]
        low = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) \
            & generator.getrandbits(BLOCK)
        high = generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK) \
            | generator.getrandbits(BLOCK)
        for index, word in enumerate(words + [low, high]):
            value |= word << (half * HALF + index * BLOCK)
    if new_source:
        value &= MASK ^ BASE_MASK
    return value


class Design:
    """One netlist, levelized, with every net's signature."""

    def __init__(self, netlist, library, new_flops=()):
        self.netlist = netlist
        self.library = library
        self.new_flops = set(new_flops)
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, cell in netlist["cells"].items():
            view = library[cell["master"]]
            for pin, net in cell["pins"].items():
                if self.is_output(view, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist["outputs"]:
            self.loads[port].append(("<port>", port))

    @staticmethod
    def is_output(view, pin):
        base = pin.split("[")[0]
        if view["buses"]:
            return view["buses"].get(base) == "output"
        return pin in view["outputs"]

    def kind(self, name):
        view = self.library[self.netlist["cells"][name]["master"]]
        if view["macro"] and not view["outputs"] and view["buses"]:
            return "macro"
        if view["icg"]:
            return "icg"
        if view["ff"] is not None:
            return "flop"
        return "gate"

    def simulate(self):
        values = {}
        for port in self.netlist["inputs"]:
            values[port] = 0 if port in FUNCTIONAL_ZERO else source_value("port:" + port)
        pending = []
        for name, cell in self.netlist["cells"].items():
            kind = self.kind(name)
            view = self.library[cell["master"]]
            if kind == "flop":
                state = source_value("flop:" + name, name in self.new_flops)
                variables = self.flop_variables(view, state)
                for pin, function in view["outputs"].items():
                    if pin in cell["pins"]:
                        values[cell["pins"][pin]] = variables[function.strip()]
            elif kind in ("macro", "icg"):
                for pin, net in cell["pins"].items():
                    if self.is_output(view, pin):
                        values[net] = source_value(f"{kind}:{name}/{pin}")
            else:
                pending.append(name)
        order = self.levelize(pending, values)
        for name in order:
            cell = self.netlist["cells"][name]
            view = self.library[cell["master"]]
            for pin, function in view["outputs"].items():
                if pin not in cell["pins"]:
                    continue
                names, code = self.function(function)
                scope = {"MASK": MASK}
                for input_pin in names:
                    net = cell["pins"].get(input_pin)
                    if net is None:
                        fail(f"{name} ({cell['master']}) has pin {input_pin} unconnected")
                    scope[input_pin] = values[net]
                values[cell["pins"][pin]] = eval(code, {}, scope)
        self.values = values
        self.order = order
        return values

    def function(self, text):
        if text not in self.compiled:
            self.compiled[text] = compile_function(text)
        return self.compiled[text]

    def flop_variables(self, view, state):
        first, second = view["ff"]["vars"]
        next_state = view["ff"]["next"].replace(" ", "")
        if next_state.startswith("!D") or next_state == "(!D*!SE)+(!D*!SI)+(SE*!SI)":
            stored = MASK ^ state
        elif next_state.startswith("D") or next_state.startswith("(D"):
            stored = state
        else:
            fail(f"unhandled next_state {view['ff']['next']}")
        return {first: stored, second: MASK ^ stored}

    def levelize(self, pending, known):
        ready = set(known)
        remaining = {}
        waiting = defaultdict(list)
        queue = []
        for name in pending:
            cell = self.netlist["cells"][name]
            view = self.library[cell["master"]]
            inputs = set()
            for pin, function in view["outputs"].items():
                if pin in cell["pins"]:
                    inputs.update(self.function(function)[0])
            nets = {cell["pins"][pin] for pin in inputs if pin in cell["pins"]}
            missing = [net for net in nets if net not in ready]
            remaining[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                queue.append(name)
        order = []
        while queue:
            name = queue.pop()
            order.append(name)
            cell = self.netlist["cells"][name]
            view = self.library[cell["master"]]
            for pin in view["outputs"]:
                net = cell["pins"].get(pin)
                if net is None or net in ready:
                    continue
                ready.add(net)
                for other in waiting.pop(net, []):
                    remaining[other] -= 1
                    if remaining[other] == 0:
                        queue.append(other)
        stuck = [name for name, count in remaining.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} gates in a combinational loop or on undriven nets, first {stuck[:5]}")
        return order

    def endpoints(self):
        """Endpoint key -> net whose function it takes."""
        points = {}
        for name, cell in self.netlist["cells"].items():
            kind = self.kind(name)
            if kind == "flop":
                if "D" not in cell["pins"]:
                    fail(f"flop {name} has no D connection")
                points[("flop", name)] = cell["pins"]["D"]
            elif kind == "icg":
                points[("enable", name)] = cell["pins"]["ENA"]
            elif kind == "macro":
                view = self.library[cell["master"]]
                for pin, net in cell["pins"].items():
                    if not self.is_output(view, pin) and pin != "clk":
                        points[("macro", f"{name}/{pin}")] = net
        for port in self.netlist["outputs"]:
            points[("port", port)] = port
        return points


def clock_source(design, flop):
    cell = design.netlist["cells"][flop]
    net = cell["pins"]["CLK"]
    if net in design.netlist["inputs"]:
        return {"port": net}
    driver = design.driver.get(net)
    if driver and design.kind(driver[0]) == "icg":
        return {"gate": driver[0]}
    fail(f"clock of new flop {flop} is neither a clock port nor a clock gate ({net})")


def truth_table(view):
    outputs = list(view["outputs"].items())
    if len(outputs) != 1 or outputs[0][1] is None:
        return None
    names, code = compile_function(outputs[0][1])
    if sorted(names) != sorted(view["inputs"]):
        return None
    table = 0
    for row in range(1 << len(names)):
        scope = {"MASK": 1}
        for bit, name in enumerate(sorted(names)):
            scope[name] = (row >> bit) & 1
        table |= eval(code, {}, scope) << row
    return tuple(sorted(names)), table


def complement_cell(library, master):
    """The smallest cell of the same threshold voltage whose function is the complement of master's."""
    own = truth_table(library[master])
    if own is None:
        return None
    names, table = own
    flipped = table ^ ((1 << (1 << len(names))) - 1)
    suffix = master.rsplit("_", 1)[-1]
    best = None
    for name, view in library.items():
        if not name.endswith("_" + suffix) or view["ff"] or view["icg"] or view["macro"]:
            continue
        if re.search(r"x\d*p\d+_|xp\d+_", name):
            continue
        other = truth_table(view)
        if other == (names, flipped):
            drive = float(re.search(r"x(\d+)", name.split("_")[0]).group(1)) if re.search(r"x(\d+)", name) else 99
            if best is None or drive < best[0]:
                best = (drive, name)
    return best[1] if best else None


def parse_function(text):
    """Liberty Boolean function to a tree of ("and" | "or" | "xor", ...), ("not", x), names and 0/1."""
    tokens_ = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text)
    position = [0]

    def peek():
        return tokens_[position[0]] if position[0] < len(tokens_) else None

    def take():
        position[0] += 1
        return tokens_[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return int(token)
        return token

    def conjunction():
        items = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("and",) + tuple(items)

    def exclusive():
        items = [conjunction()]
        while peek() == "^":
            take()
            items.append(conjunction())
        return items[0] if len(items) == 1 else ("xor",) + tuple(items)

    def either():
        items = [exclusive()]
        while peek() in ("+", "|"):
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or",) + tuple(items)

    tree = either()
    if position[0] != len(tokens_):
        fail(f"unparsed function {text}")
    return tree


class Proof:
    """Equivalence of nets of two netlists over shared sources, by a SAT solver on a miter."""

    def __init__(self, solver):
        self.solver = solver
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])
        self.sources = {}
        self.trees = {}
        self.memo = {}

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def gate(self, kind, literals):
        output = self.variable()
        if kind == "and":
            for literal in literals:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in literals])
        elif kind == "or":
            for literal in literals:
                self.clauses.append([output, -literal])
            self.clauses.append([-output] + list(literals))
        else:
            value = literals[0]
            for literal in literals[1:]:
                combined = self.variable()
                self.clauses += [[-combined, value, literal], [-combined, -value, -literal],
                                 [combined, -value, literal], [combined, value, -literal]]
                value = combined
            self.clauses += [[-output, value], [output, -value]]
        return output

    def encode(self, tree, pins):
        if isinstance(tree, int):
            return self.true if tree else -self.true
        if isinstance(tree, str):
            return pins[tree]
        if tree[0] == "not":
            return -self.encode(tree[1], pins)
        return self.gate(tree[0], [self.encode(item, pins) for item in tree[1:]])

    def net(self, design, net, side, held_zero=()):
        """The literal of net in design; side keeps the two netlists' gates apart."""
        memo = self.memo.setdefault(id(design), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in memo:
                stack.pop()
                continue
            if current in design.netlist["inputs"]:
                memo[(side, current)] = -self.true if current in FUNCTIONAL_ZERO else self.source("port:" + current)
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                fail(f"net {current} has no driver")
            name, pin = driver
            kind = design.kind(name)
            cell = design.netlist["cells"][name]
            view = design.library[cell["master"]]
            if kind == "flop":
                state = -self.true if name in held_zero else self.source("flop:" + name)
                first, second = view["ff"]["vars"]
                inverted = design.flop_variables(view, 0)[first] != 0
                variables = {first: -state if inverted else state, second: state if inverted else -state}
                memo[(side, current)] = variables[view["outputs"][pin].strip()]
                stack.pop()
                continue
            if kind in ("macro", "icg"):
                memo[(side, current)] = self.source(f"{kind}:{name}/{pin}")
                stack.pop()
                continue
            inputs = [(input_pin, other) for input_pin, other in cell["pins"].items()
                      if not design.is_output(view, input_pin)]
            waiting = [other for input_pin, other in inputs if (side, other) not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = view["outputs"][pin]
            if function not in self.trees:
                self.trees[function] = parse_function(function)
            pins = {input_pin: memo[(side, other)] for input_pin, other in inputs}
            memo[(side, current)] = self.encode(self.trees[function], pins)
            stack.pop()
        return memo[(side, net)]

    def differ(self, first, second):
        """None if the two literals are equal for every value of the sources, else a witness."""
        clauses = self.clauses + [[first, second], [-first, -second]]
        path = f"/tmp/eco_patch_{os.getpid()}.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run([self.solver, "-dimacs", path], capture_output=True, text=True, timeout=600)
        os.unlink(path)
        lines = result.stdout.split()
        if "unsat" in lines or "s UNSATISFIABLE" in result.stdout:
            return None
        if "sat" in lines or "s SATISFIABLE" in result.stdout:
            model = {int(value) for value in result.stdout.replace("v", " ").split() if value.lstrip("-").isdigit()}
            return sorted(key for key, variable in self.sources.items() if variable in model)
        fail(f"the SAT solver gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")


def fan_in(design, nets, stop=lambda net: False):
    """Nets of the combinational fan-in of nets, down to sources or nets that stop accepts."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop(net):
            continue
        driver = design.driver.get(net)
        if driver is None or design.kind(driver[0]) != "gate":
            continue
        cell = design.netlist["cells"][driver[0]]
        view = design.library[cell["master"]]
        stack.extend(other for pin, other in cell["pins"].items() if not design.is_output(view, pin))
    return seen


def gate_inputs(design, name):
    cell = design.netlist["cells"][name]
    view = design.library[cell["master"]]
    return [(pin, net) for pin, net in cell["pins"].items() if not design.is_output(view, pin)]


def gate_outputs(design, name):
    cell = design.netlist["cells"][name]
    view = design.library[cell["master"]]
    return [(pin, net) for pin, net in cell["pins"].items() if design.is_output(view, pin)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen-synth", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched-synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewires (scan)")
    parser.add_argument("--inverter", required=True, help="cell for an inverted copy of a net")
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--tcl", required=True, help="patch, as Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS with -dimacs")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(args.liberty)
    frozen = read_netlist(args.frozen_synth, library)
    patched = read_netlist(args.patched_synth, library)
    start = read_netlist(args.start, library)
    if args.inverter not in library:
        fail(f"inverter {args.inverter} has no Liberty view")

    def flops(netlist):
        return {name for name, cell in netlist["cells"].items() if library[cell["master"]]["ff"]}

    new_flops = sorted(flops(patched) - flops(frozen))
    lost_flops = sorted(flops(frozen) - flops(patched))
    if lost_flops:
        fail(f"registers of the frozen synthesis missing from the patched one: {lost_flops[:10]}")
    missing_flops = sorted(flops(frozen) - flops(start))
    if missing_flops:
        fail(f"registers of the frozen synthesis missing from the start netlist: {missing_flops[:10]}")

    frozen_design = Design(frozen, library)
    patched_design = Design(patched, library, new_flops)
    start_design = Design(start, library)
    frozen_values = frozen_design.simulate()
    patched_values = patched_design.simulate()
    start_values = start_design.simulate()

    def inserted(key):
        return key[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in args.inserted)

    frozen_points = {k: v for k, v in frozen_design.endpoints().items() if not inserted(k)}
    patched_points = {k: v for k, v in patched_design.endpoints().items() if not inserted(k)}
    start_points = {k: v for k, v in start_design.endpoints().items() if not inserted(k)}

    # Nets that only new registers feed, and nets that read one
    new_flop_nets = set()
    for flop in new_flops:
        new_flop_nets.update(net for pin, net in gate_outputs(patched_design, flop))
    new_only = set(new_flop_nets)
    reads_new = set(new_flop_nets)
    for name in patched_design.order:
        inputs = [net for pin, net in gate_inputs(patched_design, name)]
        outputs = [net for pin, net in gate_outputs(patched_design, name)]
        if inputs and all(net in new_only for net in inputs):
            new_only.update(outputs)
        if any(net in reads_new for net in inputs):
            reads_new.update(outputs)

    # Change set: endpoints whose function differs between the two syntheses. A difference in
    # simulation proves it; an endpoint that reads a new register is taken as changed too.
    changed = {}
    for key, net in sorted(patched_points.items()):
        if key[0] == "flop" and key[1] in new_flops:
            continue
        if key not in frozen_points:
            fail(f"endpoint {key} of the patched synthesis is not in the frozen one")
        if patched_values[net] != frozen_values[frozen_points[key]]:
            changed[key] = "differs in simulation"
        elif net in reads_new:
            changed[key] = "reads a new register"
    for key in changed:
        if key not in start_points:
            fail(f"changed endpoint {key} is not in the start netlist")

    # Nets of the start netlist by function; clock nets are never taken
    clock_nets = set()
    for name, cell in start["cells"].items():
        if start_design.kind(name) in ("flop", "icg", "macro"):
            clock_nets.update(net for pin, net in cell["pins"].items() if pin in ("CLK", "clk", "GCLK"))
    by_value = {}
    by_base = defaultdict(list)
    for net, value in start_values.items():
        if net in clock_nets:
            continue
        driver = start_design.driver.get(net)
        # an input port's own net stays behind its input buffer and is never taken
        if driver is None:
            continue
        if re.match(r"(BUF|HB)", start["cells"][driver[0]]["master"]):
            rank = 1
        else:
            rank = 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
        by_base[value & BASE_MASK].append(net)

    def matched(net):
        return patched_values[net] in by_value or net in new_only

    patch = {"cells": [], "connect": {}, "remove": [], "flops": []}
    cells = {}
    realized = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        return f"eco_net_{counter['net']}"

    def new_cell(master, name=None):
        if name is None:
            counter["cell"] += 1
            name = f"eco_cell_{counter['cell']}"
        entry = {"name": name, "master": master, "pins": {}, "clock": None}
        cells[name] = entry
        patch["cells"].append(entry)
        return entry

    def realize(net):
        """A net on the start side with the patched function of net."""
        if net in realized:
            return realized[net]
        value = patched_values[net]
        if value in by_value and net not in new_flop_nets:
            realized[net] = by_value[value][1]
            return realized[net]
        driver = patched_design.driver.get(net)
        if driver is None:
            fail(f"net {net} of the patched synthesis has no driver and no match")
        if patched_design.kind(driver[0]) != "gate":
            fail(f"{driver[0]} drives {net}, which has no match in the start netlist")
        cell = patched["cells"][driver[0]]
        entry = new_cell(cell["master"])
        for pin, output in gate_outputs(patched_design, driver[0]):
            entry["pins"][pin] = new_net()
            realized[output] = entry["pins"][pin]
        for pin, other in gate_inputs(patched_design, driver[0]):
            entry["pins"][pin] = realize(other)
        return realized[net]

    # New registers keep their names; their data inputs are realized once all exist
    for flop in new_flops:
        cell = patched["cells"][flop]
        entry = new_cell(cell["master"], flop)
        entry["clock"] = clock_source(patched_design, flop)
        for pin, net in gate_outputs(patched_design, flop):
            entry["pins"][pin] = new_net()
            realized[net] = entry["pins"][pin]
        patch["flops"].append(flop)

    # Cones of the start netlist: those of the changed endpoints, and those of all others
    changed_cone = fan_in(start_design, [start_points[key] for key in changed])
    unchanged_cone = fan_in(start_design, [net for key, net in start_points.items() if key not in changed])

    # A start pin takes a new net. The pin's cell output, where it also feeds unchanged endpoints,
    # is copied first, so that only the changed cones see the new net.
    connect = patch["connect"]
    current = {}

    def pin_net(inst, pin):
        if (inst, pin) in current:
            return current[(inst, pin)]
        return start["cells"][inst]["pins"][pin]

    def redirect(old, new, copies):
        """Every load of old inside the changed cones reads new instead."""
        for load, pin in list(start_design.loads.get(old, [])):
            if load == "<port>":
                continue
            if pin_net(load, pin) != old:
                continue
            kind = start_design.kind(load)
            if kind != "gate":
                key = {"flop": ("flop", load), "icg": ("enable", load)}.get(kind, ("macro", f"{load}/{pin}"))
                if key in changed and pin in ("D", "ENA") or kind == "macro" and key in changed:
                    connect[(load, pin)] = new
                    current[(load, pin)] = new
                continue
            outputs = [net for p, net in gate_outputs(start_design, load)]
            if not any(net in changed_cone for net in outputs):
                continue
            if not any(net in unchanged_cone for net in outputs):
                connect[(load, pin)] = new
                current[(load, pin)] = new
                continue
            # shared with unchanged logic: a copy of the gate serves the changed cones
            copy = copies.get(load)
            if copy is None:
                original = start["cells"][load]
                copy = new_cell(original["master"])
                copies[load] = copy
                for p, net in original["pins"].items():
                    copy["pins"][p] = net
                for p, net in gate_outputs(start_design, load):
                    copy["pins"][p] = new_net()
            copy["pins"][pin] = new
            for p, net in gate_outputs(start_design, load):
                redirect(net, copy["pins"][p], copies)

    # Where each changed endpoint's change enters: the lowest unmatched nets of its cone. Each of
    # them that has a start net of the same function while the new registers are clear stands in
    # for that net inside the changed cones, and the start logic after it stays as placed.
    substituted = {}
    copies = {}
    base_proof = Proof(args.solver)
    for key in list(changed):
        net = patched_points[key]
        cone = fan_in(patched_design, [net], matched)
        frontier = []
        for other in cone:
            if matched(other) or other not in reads_new:
                continue
            driver = patched_design.driver.get(other)
            if driver is None or patched_design.kind(driver[0]) != "gate":
                frontier = None
                break
            if all(matched(n) or n not in reads_new for p, n in gate_inputs(patched_design, driver[0])):
                frontier.append(other)
        plan = {}
        for other in frontier or []:
            base = patched_values[other] & BASE_MASK
            if base in (0, BASE_MASK):
                plan = None
                break
            # a candidate stands only if it is proved equal with the new registers at 0
            patched_literal = base_proof.net(patched_design, other, "patched", new_flops)
            exact = [n for n in by_base.get(base, []) if n in changed_cone and
                     base_proof.differ(base_proof.net(start_design, n, "start"), patched_literal) is None]
            inverse = [n for n in by_base.get(BASE_MASK ^ base, []) if n in changed_cone and
                       base_proof.differ(-base_proof.net(start_design, n, "start"), patched_literal) is None]
            if not exact and not inverse:
                plan = None
                break
            plan[other] = (exact, inverse)
        if frontier and plan:
            substituted[key] = plan

    planned = {}
    for key, plan in substituted.items():
        for other, candidates in plan.items():
            planned[other] = candidates
    for other, (exact, inverse) in sorted(planned.items()):
        replacement = realize(other)
        for candidate in exact:
            redirect(candidate, replacement, copies)
        if inverse:
            # the complement as one gate where the copied gate has a complementary cell
            source = next((entry for entry in patch["cells"] if replacement in entry["pins"].values()
                           and entry["clock"] is None), None)
            dual = complement_cell(library, source["master"]) if source else None
            if dual:
                complement = new_cell(dual)
                complement["pins"] = dict(source["pins"])
                output_pin = next(iter(library[dual]["outputs"]))
            else:
                complement = new_cell(args.inverter)
                view = library[args.inverter]
                complement["pins"][view["inputs"][0]] = replacement
                output_pin = next(iter(view["outputs"]))
            complement["pins"][output_pin] = new_net()
            for candidate in inverse:
                redirect(candidate, complement["pins"][output_pin], copies)

    # The start pin that takes an endpoint's function, ahead of buffers that only it loads
    def endpoint_pin(key):
        kind, name = key
        if kind == "flop":
            load, net = (name, "D"), start_points[key]
        elif kind == "enable":
            load, net = (name, "ENA"), start_points[key]
        elif kind == "macro":
            load, net = tuple(name.split("/", 1)), start_points[key]
        else:
            load, net = ("<port>", name), name
        while True:
            driver = start_design.driver.get(net)
            if driver is None or not re.match(r"(BUF|HB)", start["cells"][driver[0]]["master"]):
                break
            if len(start_design.loads.get(net, [])) != 1:
                break
            load, net = (driver[0], "A"), start["cells"][driver[0]]["pins"]["A"]
        return load

    def build_check():
        netlist = {"inputs": list(start["inputs"]) + ["eco_clock"], "outputs": start["outputs"], "cells": {}}
        for name, cell in start["cells"].items():
            netlist["cells"][name] = {"master": cell["master"], "pins": dict(cell["pins"])}
        for entry in patch["cells"]:
            pins = dict(entry["pins"])
            if entry["clock"] is not None:
                pins["CLK"] = "eco_clock"
            netlist["cells"][entry["name"]] = {"master": entry["master"], "pins": pins}
        for (inst, pin), net in connect.items():
            netlist["cells"][inst]["pins"][pin] = net
        return netlist

    # Endpoints that the substitutions leave wrong, and all others, take a copy of their cone. A
    # substituted endpoint is kept only if a SAT solver proves it equal to the patched synthesis.
    for flop in new_flops:
        for pin, net in gate_inputs(patched_design, flop):
            if pin != "CLK":
                cells[flop]["pins"][pin] = realize(net)
    check = Design(build_check(), library, new_flops)
    check_points = check.endpoints()
    proof = Proof(args.solver)
    copied = []
    witnesses = {}
    for key in changed:
        if key in substituted:
            witness = proof.differ(proof.net(check, check_points[key], "start"),
                                   proof.net(patched_design, patched_points[key], "patched"))
            if witness is None:
                continue
            witnesses[key] = witness
        inst, pin = endpoint_pin(key)
        if inst == "<port>":
            fail(f"output port {pin} is driven by no buffer in the start netlist")
        connect[(inst, pin)] = realize(patched_points[key])
        copied.append(key)
        substituted.pop(key, None)

    # Gates left without loads go
    while True:
        netlist = build_check()
        for name in patch["remove"]:
            del netlist["cells"][name]
        check = Design(netlist, library, new_flops)
        dead = []
        for name in netlist["cells"]:
            if check.kind(name) != "gate":
                continue
            outputs = [net for pin, net in gate_outputs(check, name)]
            if outputs and not any(check.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            if name in start["cells"]:
                patch["remove"].append(name)
            else:
                patch["cells"] = [entry for entry in patch["cells"] if entry["name"] != name]
                del cells[name]

    for key in [key for key in connect if key[0] in patch["remove"]]:
        del connect[key]

    # Every endpoint of the patched start netlist against the patched synthesis by simulation, and
    # the changed ones and the new registers' inputs by proof
    check_values = check.simulate()
    check_points = check.endpoints()
    mismatches = []
    for key, net in patched_points.items():
        if key not in check_points:
            mismatches.append(f"{key[0]} {key[1]} missing")
        elif check_values[check_points[key]] != patched_values[net]:
            mismatches.append(f"{key[0]} {key[1]} differs")
    proof = Proof(args.solver)
    proved = 0
    for key in list(changed) + [("flop", flop) for flop in new_flops]:
        witness = proof.differ(proof.net(check, check_points[key], "start"),
                               proof.net(patched_design, patched_points[key], "patched"))
        if witness is not None:
            mismatches.append(f"{key[0]} {key[1]} differs when these sources are 1: {' '.join(witness[:12])}")
        else:
            proved += 1

    # Report
    touched = set()
    for (inst, pin), net in connect.items():
        touched.update((net, start["cells"][inst]["pins"].get(pin, "")))
    for entry in patch["cells"]:
        touched.update(entry["pins"].values())
    for name in patch["remove"]:
        touched.update(start["cells"][name]["pins"].values())
    touched -= {"", "eco_clock"}
    touched = {net for net in touched if not net.startswith("eco_net_") or any(
        net in entry["pins"].values() for entry in patch["cells"])}
    new_nets = sorted({net for entry in patch["cells"] for net in entry["pins"].values() if net.startswith("eco_net_")})
    lines = ["Functional ECO patch", "",
             f"registers only in the patched synthesis  {len(new_flops)}"]
    lines += [f"  {flop}" for flop in new_flops]
    lines += [f"endpoints whose function differs         {len(changed)}"]
    for key, why in changed.items():
        how = "substituted below" if key in substituted else "cone copied"
        lines.append(f"  {key[0]} {key[1]} ({why}): {how}")
    for key, witness in witnesses.items():
        lines.append(f"  {key[1]}: the substitution differs when these sources are 1: {' '.join(witness[:12])}")
    for key, plan in substituted.items():
        for other, (exact, inverse) in sorted(plan.items()):
            names = exact + [f"~{n}" for n in inverse]
            lines.append(f"    loads of {', '.join(names)} take {other}")
    lines += [
        f"cells added                              {len(patch['cells'])} ({len(new_flops)} registers, "
        f"{len(copies)} copies of shared start gates)",
        f"cells removed                            {len(patch['remove'])}",
        f"start pins reconnected                   {len(connect)}",
        f"nets with changed pins                   {len(touched)} ({len(new_nets)} new)",
        f"start cells                              {len(start['cells'])}",
        f"endpoints checked after the patch        {len(patched_points)} by simulation, {proved} of them by proof, "
        f"{len(mismatches)} differ",
    ]
    lines += [f"  {m}" for m in mismatches[:20]]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    result = {
        "cells": patch["cells"],
        "connect": [[inst, pin, net] for (inst, pin), net in sorted(connect.items())],
        "remove": sorted(patch["remove"]),
        "flops": patch["flops"],
        "nets": new_nets,
        "summary": {"new_registers": len(new_flops), "changed_endpoints": len(changed),
                    "cells_added": len(patch["cells"]), "cells_removed": len(patch["remove"]),
                    "nets_touched": len(touched)},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# written by flow/eco_patch.py\n")
        handle.write("set patch_nets {\n" + "".join(f"    {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set patch_cells {\n")
        for entry in patch["cells"]:
            clock = entry["clock"] or {}
            source = " ".join(f"{kind} {{{name}}}" for kind, name in clock.items())
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"    {{{{{entry['name']}}} {entry['master']} {{{pins}}} {{{source}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_connect {\n" + "".join(
            f"    {{{{{inst}}} {pin} {{{net}}}}}\n" for (inst, pin), net in sorted(connect.items())) + "}\n")
        handle.write("set patch_remove {\n" + "".join(f"    {{{name}}}\n" for name in sorted(patch["remove"])) + "}\n")
    if mismatches:
        fail(f"{len(mismatches)} endpoints of the patched start netlist differ from the patched synthesis")


if __name__ == "__main__":
    main()
