#!/usr/bin/env python3
"""Scan chain order of a flat netlist, traced from each scan_in port to its scan_out port."""
import argparse
import gzip
import re
import sys
from collections import defaultdict

PREFIX = "scan_chain_order"
# Spare flip-flops are tied off and on no chain, so they are counted apart from the scan flops.
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+")


class Unreadable(Exception):
    pass


# Liberty
ATTRIBUTES = ("direction", "function", "next_state", "clocked_on", "clock_gate_out_pin", "clock_gate_clock_pin")


def liberty_cells(paths):
    """Per cell: pin directions and functions, the flop's state and clock-gate roles."""
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        # Statements end at a semicolon or a brace, and no quoted string of a Liberty file holds one.
        parts = re.split(r"([{};])", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
        stack = []
        found = 0
        for index in range(0, len(parts) - 1, 2):
            statement, end = parts[index], parts[index + 1]
            if end == "{":
                match = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", statement, re.S)
                kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else (statement.strip(), "")
                stack.append((kind, name))
                if len(stack) == 2 and kind == "cell":
                    cells[name] = {"pins": {}, "ff": None}
                    found += 1
                elif len(stack) == 3 and stack[1][0] == "cell" and kind in ("pin", "bus"):
                    cells[stack[1][1]]["pins"].setdefault(name, {})
                elif len(stack) == 3 and stack[1][0] == "cell" and kind == "ff":
                    cells[stack[1][1]]["ff"] = {"states": [part.strip() for part in name.split(",")]}
            elif end == "}":
                if not stack:
                    raise Unreadable(f"{path}: a brace closes more groups than were opened")
                stack.pop()
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus", "ff"):
                match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
                if match and match.group(1) in ATTRIBUTES:
                    cell = cells[stack[1][1]]
                    group = cell["ff"] if stack[2][0] == "ff" else cell["pins"][stack[2][1]]
                    group[match.group(1)] = match.group(2).strip('"')
        if stack:
            raise Unreadable(f"{path} is cut short inside {stack[-1][0]} {stack[-1][1]}")
        if not found:
            raise Unreadable(f"{path} defines no cell")
    return cells


def evaluate(expression, values):
    """Value of a Liberty function for the given 0/1 values of its names."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Unreadable(f"cannot read the function {expression!r}")
    position = 0

    def primary():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"function {expression!r} ends early")
        token = tokens[position]
        position += 1
        if token == "!":
            result = 1 - primary()
        elif token == "(":
            result = either()
            if position >= len(tokens) or tokens[position] != ")":
                raise Unreadable(f"function {expression!r} has an open parenthesis")
            position += 1
        elif token in ("0", "1"):
            result = int(token)
        elif token in values:
            result = values[token]
        else:
            raise Unreadable(f"function {expression!r} names {token}, which is not known")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = 1 - result
        return result

    def both():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            result &= primary()
        return result

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            right = both()
            result = result ^ right if operator == "^" else result | right
        return result

    result = either()
    if position != len(tokens):
        raise Unreadable(f"cannot read the function {expression!r}")
    return result


def classify(cells, scan_in_pin, scan_enable_pin):
    """Link cells (buffers and inverters), clock gates and scan flops, with their inversions."""
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        flop = cell["ff"]
        if flop and scan_in_pin in inputs and scan_enable_pin in inputs and "next_state" in flop:
            # Shift: the enable is 1, and the stored value follows the scan input alone.
            state, inverse = (flop["states"] + [None])[:2]
            stored = {}
            for bit in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({scan_enable_pin: 1, scan_in_pin: bit})
                stored[bit] = evaluate(flop["next_state"], values)
            if stored[0] == stored[1]:
                raise Unreadable(f"{name}: the stored value does not follow {scan_in_pin} with {scan_enable_pin} at 1")
            # An output inverts where it is 0 after a 1 was shifted in.
            states = {state: stored[1]}
            if inverse:
                states[inverse] = 1 - stored[1]
            outs = {pin: 1 - evaluate(pins[pin]["function"], states) for pin in outputs if pins[pin].get("function")}
            clocked_on = flop.get("clocked_on", "")
            clock_pins = [pin for pin in inputs if re.search(rf"\b{re.escape(pin)}\b", clocked_on)]
            if len(clock_pins) != 1:
                raise Unreadable(f"{name}: cannot find the clock pin in {clocked_on!r}")
            clock_inverted = 1 - evaluate(clocked_on, {clock_pins[0]: 1})
            kinds[name] = ("flop", outs, clock_pins[0], clock_inverted)
        elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]].get("function"):
            function = pins[outputs[0]]["function"]
            try:
                table = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
            except Unreadable:
                continue
            if table == [0, 1]:
                kinds[name] = ("link", inputs[0], outputs[0], 0)
            elif table == [1, 0]:
                kinds[name] = ("link", inputs[0], outputs[0], 1)
        else:
            gate_out = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
            gate_clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            if len(gate_out) == 1 and len(gate_clock) == 1:
                kinds[name] = ("gate", gate_clock[0], gate_out[0], 0)
    return kinds


# Verilog
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
    if "module" not in tokens:
        raise Unreadable(f"{path} defines no module")
    if tokens.count("module") > 1:
        raise Unreadable(f"{path} holds more than one module; a flat netlist is expected")
    if tokens[-1] != "endmodule":
        raise Unreadable(f"{path} is cut short: it does not end with endmodule")

    ports = {}
    instances = {}
    assigns = []
    index = tokens.index("module")

    def reference(words, at):
        """The net at words[at], with its bit select if one follows, and the index after it."""
        name = words[at]
        if at + 3 < len(words) and words[at + 1] == "[" and words[at + 3] == "]":
            return f"{name}[{words[at + 2]}]", at + 4
        return name, at + 1

    statements = []
    current = []
    depth = 0
    for token in tokens[index:-1]:
        current.append(token)
        if token in "({":
            depth += 1
        elif token in ")}":
            depth -= 1
        elif token == ";" and depth == 0:
            statements.append(current)
            current = []
    if current:
        raise Unreadable(f"{path}: a statement has no closing semicolon")

    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            bits = [None]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                bits = list(range(min(high, low), max(high, low) + 1))
                rest = rest[5:]
            if keyword != "wire":
                for name in [token for token in rest if token != ","]:
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = keyword
        elif keyword == "assign":
            target, at = reference(statement, 1)
            if statement[at] != "=":
                raise Unreadable(f"{path}: cannot read assign {' '.join(statement)}")
            source, at = reference(statement, at + 1)
            if statement[at] != ";":
                raise Unreadable(f"{path}: only simple assigns are read, not {' '.join(statement)}")
            assigns.append((target, source))
        else:
            cell, name = statement[0], statement[1]
            if statement[2] != "(" or statement[-2] != ")":
                raise Unreadable(f"{path}: cannot read the statement {' '.join(statement[:8])} ...")
            connections = {}
            at = 3
            body = statement[:-2]
            while at < len(body):
                if body[at] == ",":
                    at += 1
                    continue
                if body[at] != "." or body[at + 2] != "(":
                    raise Unreadable(f"{path}: instance {name} has a connection that cannot be read")
                pin = body[at + 1]
                at += 3
                nets = []
                while body[at] != ")":
                    if body[at] in ("{", "}", ","):
                        at += 1
                        continue
                    net, at = reference(body, at)
                    nets.append(net)
                at += 1
                connections[pin] = nets
            instances[name] = (cell, connections)
    return ports, instances, assigns


# Chains
def trace(netlist, cells, kinds, chains_wanted, scan_in, scan_out, scan_in_pin):
    ports, instances, assigns = netlist
    loads = defaultdict(list)
    drivers = {}
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise Unreadable(f"no Liberty view of {len(unknown)} cells, such as {', '.join(unknown[:5])}")
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise Unreadable(f"instance {name}: {cell} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for target, source in assigns:
        loads[source].append(("assign", target))
        drivers[target] = ("assign", source)

    def forward(starts):
        """Scan inputs and output ports reached from the starting nets through buffers and inverters."""
        reached = []
        seen = set()
        pending = list(starts)
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                if name == "port":
                    reached.append(("port", pin, parity))
                elif name == "assign":
                    pending.append((pin, parity))
                else:
                    kind = kinds.get(instances[name][0])
                    if kind and kind[0] == "flop" and pin == scan_in_pin:
                        reached.append(("flop", name, parity))
                    elif kind and kind[0] == "link" and pin == kind[1]:
                        for out in instances[name][1].get(kind[2], []):
                            pending.append((out, parity ^ kind[3]))
        return reached

    def clock_of(name):
        """Clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        cell, connections = instances[name]
        _, _, clock_pin, inverted = kinds[cell]
        net = (connections.get(clock_pin) or [None])[0]
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1] + (" falling" if inverted else "")
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind = kinds.get(instances[driver[0]][0])
            if not kind or kind[0] not in ("link", "gate"):
                return None
            inverted ^= kind[3]
            net = (instances[driver[0]][1].get(kind[1]) or [None])[0]
        return None

    scan_out_name = scan_out.split("[")[0]
    flops = {name for name, (cell, _) in instances.items() if kinds.get(cell, ("",))[0] == "flop"}
    spares = {name for name in flops if SPARE.fullmatch(name)}
    flops -= spares
    problems = []
    rows = []
    placed = set()
    for chain in sorted(chains_wanted):
        start = scan_in.format(chain)
        end = scan_out.format(chain)
        if ports.get(start) != "input":
            problems.append(f"chain {chain}: the netlist has no input port {start}")
            continue
        starts, previous = [(start, 0)], start
        order = []
        ended = False
        while not ended:
            position = len(order)
            found = [item for item in forward(starts)
                     if item[0] == "flop" or item[1].startswith(scan_out_name + "[")]
            if not found:
                problems.append(f"chain {chain} position {position}: the link from {previous} does not trace "
                                f"to a scan input or to {end}")
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                problems.append(f"chain {chain} position {position}: the link from {previous} branches to {names}")
                break
            kind, name, parity = found[0]
            if name in spares:
                problems.append(f"chain {chain} position {position}: spare flop {name} is on the chain")
                break
            if kind == "port":
                if name != end:
                    problems.append(f"chain {chain}: the link from {previous} ends at {name}, not {end}")
                    break
                rows.append((chain, position, end, parity))
                ended = True
                continue
            if name in placed:
                problems.append(f"chain {chain} position {position}: {name} is reached a second time")
                break
            placed.add(name)
            order.append(name)
            rows.append((chain, position, name, parity))
            cell, connections = instances[name]
            starts = [(connections[pin][0], parity ^ flip) for pin, flip in kinds[cell][1].items()
                      if connections.get(pin)]
            previous = name
        if ended and order != chains_wanted[chain]:
            wanted = chains_wanted[chain]
            for position in range(max(len(order), len(wanted))):
                got = order[position] if position < len(order) else "nothing"
                expected = wanted[position] if position < len(wanted) else "nothing"
                if got != expected:
                    problems.append(f"chain {chain} position {position}: the netlist has {got}, "
                                    f"the stitched order {expected}")
                    break
    missing = sorted(flops - placed)
    if missing and not problems:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {', '.join(missing[:5])}")
    clocks = {}
    for chain in sorted(chains_wanted):
        names = {clock_of(name) for (number, _, name, _) in rows if number == chain and name in flops}
        if None in names:
            problems.append(f"chain {chain}: a flop's clock does not trace to a clock port")
        elif len(names) > 1:
            problems.append(f"chain {chain} mixes the clocks {', '.join(sorted(names))}")
        elif names:
            clocks[chain] = names.pop()
    return rows, clocks, problems, len(spares)


def read_stitched(path):
    chains = defaultdict(list)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise Unreadable(f"{path}: the first line is not 'chain position instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise Unreadable(f"{path}:{number}: cannot parse {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(chains[chain]):
            raise Unreadable(f"{path}:{number}: chain {chain} position {position} is out of order")
        chains[chain].append(fields[2])
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return dict(chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stitched", required=True, help="chain, position and instance of every scan flop")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", default="", help="comment line at the top of the order")
    parser.add_argument("--scan-in", default="scan_in[{}]")
    parser.add_argument("--scan-out", default="scan_out[{}]")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    arguments = parser.parse_args()

    try:
        stitched = read_stitched(arguments.stitched)
        cells = liberty_cells(arguments.liberty)
        kinds = classify(cells, arguments.scan_in_pin, arguments.scan_enable_pin)
        netlist = read_netlist(arguments.netlist)
        rows, clocks, problems, spares = trace(netlist, cells, kinds, stitched, arguments.scan_in,
                                               arguments.scan_out, arguments.scan_in_pin)
    except Unreadable as error:
        print(f"{PREFIX}: ERROR: {error}")
        return 2

    for problem in problems[:20]:
        print(f"{PREFIX}: {problem}")
    if problems:
        print(f"{PREFIX}: FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.netlist}")
        return 1

    with open(arguments.out, "w") as table:
        if arguments.header:
            table.write(f"# {arguments.header}\n")
        table.write("chain\tclock\tposition\tinstance\tinversion\n")
        for chain, position, name, parity in rows:
            table.write(f"{chain}\t{clocks[chain]}\t{position}\t{name}\t{parity}\n")
    flops = sum(1 for row in rows if not row[2].startswith(arguments.scan_out.split("[")[0]))
    apart = f" ({spares} spare flops on no chain)" if spares else ""
    print(f"{PREFIX}: PASS: {len(stitched)} chains, {flops} flops{apart}, every link traced from "
          f"{arguments.scan_in.format('n')} to {arguments.scan_out.format('n')}; order in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
