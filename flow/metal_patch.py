#!/usr/bin/env python3
"""Metal-only patch: the changed registers' next state from existing nets and spare gates.

The changed registers are those whose next state differs between the synthesis of the frozen RTL
and that of the patched RTL. Each is cut at its D net in the start netlist, and its new D is
built from that net and nets that the start netlist already has: by moving one input pin of the
gate that drives D onto another existing net, or else with one or two spare gates that take the
old D net and existing nets. Candidates are found by simulation on random values of ports,
registers and macro outputs in functional mode, and a SAT solver proves each one equal to the
patched synthesis before it is used. No gate is added or removed, and nothing is swept.
"""

import argparse
import json
import os
import re
import sys
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (MASK, Design, Proof, fail, gate_inputs, gate_outputs,  # noqa: E402
                       read_liberty, read_netlist)

# Spare kinds that a new gate may take, and their functions on inputs a and b
TWO_INPUT = {
    "and2": lambda a, b: a & b,
    "or2": lambda a, b: a | b,
    "nand2": lambda a, b: MASK ^ (a & b),
    "nor2": lambda a, b: MASK ^ (a | b),
}
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def read_def_places(path):
    """Instance name (without escapes) -> lower-left corner in um."""
    places = {}
    units = 1000.0
    in_components = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
                if match:
                    pending = match.group(1).replace("\\", "")
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and pending:
                    places[pending] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    if not places:
        fail(f"{path}: no placed components")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Start:
    """The start netlist with its values, places and unused spares."""

    def __init__(self, netlist, library, places):
        self.netlist = netlist
        self.library = library
        self.design = Design(netlist, library)
        self.values = self.design.simulate()
        self.places = places

    def place_of_net(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return None
        return self.places.get(driver[0])

    def unused_spares(self):
        """kind -> [(name, group)] of spare gates whose inputs are all on their group's tie-low net
        and whose outputs drive nothing"""
        spares = {}
        for name, cell in self.netlist["cells"].items():
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in TWO_INPUT:
                continue
            group = int(match.group(1))
            low = f"spare_g{group:02d}_low"
            inputs = gate_inputs(self.design, name)
            outputs = gate_outputs(self.design, name)
            if all(net == low for pin, net in inputs) and not any(self.design.loads.get(net) for pin, net in outputs):
                spares.setdefault(match.group(2), []).append((name, group))
        return spares


def candidate_nets(start, support_sources):
    """Nets of the start netlist whose whole combinational fan-in ends on the given sources.
    Spare and tie nets are left out."""
    design = start.design
    inside = set()
    for net in design.driver:
        name, pin = design.driver[net]
        if design.kind(name) in ("flop", "macro", "icg") and source_key(design, net) in support_sources:
            inside.add(net)
    for port in start.netlist["inputs"]:
        if "port:" + port in support_sources:
            inside.add(port)
    for name in design.order:
        if SPARE_NAME.match(name):
            continue
        inputs = [net for pin, net in gate_inputs(design, name)]
        if inputs and all(net in inside for net in inputs):
            inside.update(net for pin, net in gate_outputs(design, name))
    return sorted(inside)


def source_key(design, net):
    name, pin = design.driver[net]
    kind = design.kind(name)
    if kind == "flop":
        return "flop:" + name
    return f"{kind}:{name}/{pin}"


def support(design, net):
    """Source keys in the combinational fan-in of net."""
    keys = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.netlist["inputs"]:
            keys.add("port:" + current)
            continue
        driver = design.driver.get(current)
        if driver is None:
            fail(f"net {current} has no driver")
        if design.kind(driver[0]) != "gate":
            keys.add(source_key(design, current))
            continue
        stack.extend(other for pin, other in gate_inputs(design, driver[0]))
    return keys


def apply(netlist, moves, gates):
    """A copy of netlist with the pin moves and the spare gates' new connections."""
    cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in netlist["cells"].items()}
    for move in moves:
        cells[move["cell"]]["pins"][move["pin"]] = move["new_net"]
    for gate in gates:
        pins = cells[gate["spare"]]["pins"]
        for pin, net in gate["inputs"].items():
            pins[pin] = net
        pins[gate["output_pin"]] = gate["output_net"]
        cells[gate["load"]]["pins"][gate["load_pin"]] = gate["output_net"]
    return {"inputs": netlist["inputs"], "outputs": netlist["outputs"], "cells": cells}


def prove(args, start_netlist, patched_design, library, register, moves, gates):
    """True when the register's D in the patched start netlist is proved equal to the patched
    synthesis; a counterexample or a solver without an answer fails the script."""
    changed = Design(apply(start_netlist, moves, gates), library)
    proof = Proof(args.solver)
    new_d = proof.net(changed, changed.netlist["cells"][register]["pins"]["D"], "start")
    target = proof.net(patched_design, patched_design.netlist["cells"][register]["pins"]["D"], "patched")
    witness = proof.differ(new_d, target)
    return witness is None, witness


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen-synth", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched-synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, for places")
    parser.add_argument("--max-gates", type=int, default=2, help="spare gates per changed register")
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--tcl", required=True, help="patch, as Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS with -dimacs")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(args.liberty)
    frozen = read_netlist(args.frozen_synth, library)
    patched = read_netlist(args.patched_synth, library)
    start_netlist = read_netlist(args.start, library)
    places = read_def_places(args.start_def)

    def flops(netlist):
        return {name for name, cell in netlist["cells"].items() if library[cell["master"]]["ff"]}

    # A metal-only change adds no register and loses none.
    if flops(patched) != flops(frozen):
        fail(f"the two syntheses differ in registers: {sorted(flops(patched) ^ flops(frozen))[:10]}")
    start_flops = {name for name in flops(start_netlist) if not SPARE_NAME.match(name)}
    if flops(frozen) - start_flops:
        fail(f"registers missing from the start netlist: {sorted(flops(frozen) - start_flops)[:10]}")

    frozen_design = Design(frozen, library)
    patched_design = Design(patched, library)
    frozen_values = frozen_design.simulate()
    patched_values = patched_design.simulate()
    start = Start(start_netlist, library, places)

    # Change set: every endpoint whose values differ between the two syntheses
    frozen_points = frozen_design.endpoints()
    patched_points = patched_design.endpoints()
    changed = sorted(key for key in frozen_points
                     if frozen_values[frozen_points[key]] != patched_values[patched_points[key]])
    if not changed:
        fail("the two syntheses do not differ")
    others = [key for key in changed if key[0] != "flop"]
    if others:
        fail(f"a metal-only patch changes registers only, and these endpoints differ too: {others}")
    registers = [key[1] for key in changed]

    lines = ["Metal-only patch", f"  start netlist        {args.start}", f"  patched synthesis    {args.patched_synth}",
             f"changed registers                   {len(registers)}"]
    lines += [f"  {name}" for name in registers]

    spares = start.unused_spares()
    used = set()
    moves_all, gates_all, proofs = [], [], []
    net_count = 0

    for register in registers:
        d_net = start_netlist["cells"][register]["pins"]["D"]
        old = start.values[d_net]
        target_net = patched["cells"][register]["pins"]["D"]
        target = patched_values[target_net]
        here = places.get(register)
        if here is None:
            fail(f"{register} is not placed in {args.start_def}")
        driver_name, driver_pin = start.design.driver[d_net]
        lines.append(f"{register}")
        lines.append(f"  start D net {d_net}, driven by {driver_name} ({start_netlist['cells'][driver_name]['master']})")

        # Candidates: nets whose fan-in lies within the target's and the old D's sources
        sources = support(patched_design, target_net) | support(start.design, d_net)
        # A net that only scan inputs read exists for the chain's hold repair, so the new logic
        # does not read it.
        candidates = [net for net in candidate_nets(start, sources) if net != d_net
                      if not all(pin == "SI" for name, pin in start.design.loads.get(net, []))]
        lines.append(f"  sources of the new next state {len(sources)}, candidate nets {len(candidates)}")

        def nearness(nets, anchor):
            total = 0.0
            for net in nets:
                place = start.place_of_net(net)
                total += distance(place, anchor) if place else 1e6
            return total

        # 1. One input pin of the D gate moved onto an existing net
        found = None
        view = library[start_netlist["cells"][driver_name]["master"]]
        names, code = frozen_design.function(view["outputs"][driver_pin])
        anchor = places.get(driver_name, here)
        options = []
        for pin, net in gate_inputs(start.design, driver_name):
            scope = {"MASK": MASK}
            for other_pin, other_net in gate_inputs(start.design, driver_name):
                scope[other_pin] = start.values[other_net]
            for candidate in candidates:
                if candidate == net:
                    continue
                scope[pin] = start.values[candidate]
                if eval(code, {}, scope) == target:
                    options.append((nearness([candidate], anchor), pin, net, candidate))
        for score, pin, net, candidate in sorted(options, key=lambda option: (option[0], option[1], option[3])):
            moves = [{"cell": driver_name, "pin": pin, "old_net": net, "new_net": candidate}]
            proved, witness = prove(args, start_netlist, patched_design, library, register, moves, [])
            if proved:
                found = (moves, [])
                lines.append(f"  pin {driver_name}/{pin} moves from {net} to {candidate} "
                             f"({score:.1f} um from its driver): proved")
                break
            lines.append(f"  pin {driver_name}/{pin} to {candidate}: refuted by the solver ({witness[:6]})")

        # 2. Spare gates: new D = k1(old D, y), y an existing net or k2(m1, m2)
        if found is None:
            options = []
            for kind, function in TWO_INPUT.items():
                # Care set and values that y must have for k1(old, y) == target
                if kind == "and2":
                    if target & (MASK ^ old):
                        continue
                    care, want = old, target
                elif kind == "or2":
                    if old & (MASK ^ target):
                        continue
                    care, want = MASK ^ old, target
                elif kind == "nand2":
                    if (MASK ^ target) & (MASK ^ old):
                        continue
                    care, want = old, MASK ^ target
                else:
                    if old & target:
                        continue
                    care, want = MASK ^ old, MASK ^ target
                for candidate in candidates:
                    if (start.values[candidate] ^ want) & care == 0:
                        options.append((1, nearness([candidate], here), kind, (candidate,), None))
                if args.max_gates < 2:
                    continue
                values = [(net, start.values[net]) for net in candidates]
                for (first, a), (second, b) in combinations(values, 2):
                    for inner, inner_function in TWO_INPUT.items():
                        if (inner_function(a, b) ^ want) & care == 0:
                            options.append((2, nearness([first, second], here), kind, (first, second), inner))
            for gate_count, score, kind, nets, inner in sorted(options, key=lambda option: option[:4]):
                gates = []
                if inner is None:
                    y = nets[0]
                else:
                    net_count += 1
                    y = f"metal_net_{net_count}"
                    gates.append({"kind": inner, "inputs_nets": list(nets), "output_net": y})
                net_count += 1
                gates.insert(0, {"kind": kind, "inputs_nets": [d_net, y], "output_net": f"metal_net_{net_count}",
                                 "load": register, "load_pin": "D"})
                resolved = assign_spares(start, spares, used, gates, here)
                proved, witness = prove(args, start_netlist, patched_design, library, register, [], resolved)
                if proved:
                    found = ([], resolved)
                    for gate in resolved:
                        used.add(gate["spare"])
                    break
                net_count -= len(gates)
                lines.append(f"  {kind}({d_net}, {'/'.join(nets)}): refuted by the solver ({witness[:6]})")
        if found is None:
            fail(f"no pin move and no {args.max_gates} spare gates give the new next state of {register}")

        moves, gates = found
        moves_all += moves
        gates_all += gates
        for gate in gates:
            inputs = ", ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
            lines.append(f"  spare {gate['spare']} ({gate['master']}, group g{gate['group']:02d}, "
                         f"{gate['distance']:.1f} um from the register): {inputs} -> {gate['output_net']} "
                         f"-> {gate['load']}/{gate['load_pin']}")
        proofs.append(register)
        lines.append("  new D proved equal to the patched synthesis")

    # The whole patch: every other endpoint keeps its values, the changed ones take the patched
    # synthesis' and are proved again together.
    patched_start = Design(apply(start_netlist, moves_all, gates_all), library)
    patched_start_values = patched_start.simulate()
    start_points = start.design.endpoints()
    after_points = patched_start.endpoints()
    moved = [key for key in start_points
             if key[0] != "flop" or key[1] not in registers
             if start.values[start_points[key]] != patched_start_values[after_points[key]]]
    if moved:
        fail(f"the patch changes endpoints outside the change set: {moved[:5]}")
    proof = Proof(args.solver)
    for register in registers:
        first = proof.net(patched_start, patched_start.netlist["cells"][register]["pins"]["D"], "start")
        second = proof.net(patched_design, patched["cells"][register]["pins"]["D"], "patched")
        witness = proof.differ(first, second)
        if witness is not None:
            fail(f"{register}: the patched start netlist differs from the patched synthesis ({witness[:6]})")
    lines.append("whole patch")
    lines.append(f"  endpoints compared by simulation    {len(start_points)}, {len(registers)} changed as planned")
    lines.append(f"  changed registers proved             {len(registers)}")
    lines.append(f"  pins moved                           {len(moves_all)}")
    lines.append(f"  spare gates used                     {len(gates_all)}")

    with open(args.out, "w") as handle:
        json.dump({"registers": registers, "moves": moves_all, "gates": gates_all}, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by flow/metal_patch.py from {args.start} and {args.patched_synth}\n")
        handle.write("set metal_registers {\n")
        for register in registers:
            handle.write(f"    {{{register}}}\n")
        handle.write("}\nset metal_moves {\n")
        for move in moves_all:
            handle.write(f"    {{{{{move['cell']}}} {move['pin']} {{{move['old_net']}}} {{{move['new_net']}}}}}\n")
        handle.write("}\nset metal_gates {\n")
        for gate in gates_all:
            inputs = " ".join(f"{pin} {{{net}}}" for pin, net in gate["inputs"].items())
            handle.write(f"    {{{gate['spare']} {{{inputs}}} {gate['output_pin']} {gate['output_net']} "
                         f"{{{gate['load']}}} {gate['load_pin']}}}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def assign_spares(start, spares, used, gates, here):
    """Each gate takes the nearest unused spare of its kind to the pins that it joins. The first
    gate (the one that drives D) is placed first; the second is then placed near its sources and
    the first."""
    resolved = []
    taken = set(used)
    for gate in gates:
        points = [here]
        for net in gate["inputs_nets"]:
            place = start.place_of_net(net)
            if place:
                points.append(place)
        for other in resolved:
            if gate["output_net"] in other["inputs"].values():
                points.append(start.places[other["spare"]])
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        choices = [(distance(start.places[name], centre), name, group) for name, group in spares.get(gate["kind"], [])
                   if name not in taken and name in start.places]
        if not choices:
            fail(f"no unused spare {gate['kind']} is left")
        gap, name, group = min(choices)
        taken.add(name)
        cell = start.netlist["cells"][name]
        view = start.library[cell["master"]]
        input_pins = sorted(pin for pin in view["inputs"])
        output_pin = next(iter(view["outputs"]))
        if len(input_pins) != len(gate["inputs_nets"]):
            fail(f"spare {name} has inputs {input_pins}")
        entry = {"spare": name, "master": cell["master"], "group": group, "kind": gate["kind"],
                 "inputs": dict(zip(input_pins, gate["inputs_nets"])), "output_pin": output_pin,
                 "output_net": gate["output_net"], "distance": distance(start.places[name], here),
                 "load": gate.get("load"), "load_pin": gate.get("load_pin")}
        resolved.append(entry)
    # The inner gate's load is the first gate's pin that takes its output.
    for entry in resolved:
        if entry["load"] is None:
            for other in resolved:
                for pin, net in other["inputs"].items():
                    if net == entry["output_net"]:
                        entry["load"], entry["load_pin"] = other["spare"], pin
    return resolved


if __name__ == "__main__":
    main()
