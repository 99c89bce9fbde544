#!/usr/bin/env python3
"""Spare cells of a final layout: a report by kind, flavor and group, held to the group plan."""

import argparse
import re

from design_files import Check, CheckError, read_def, read_lefs

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)")
FLAVORED = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
FLAVORS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_LOW = "tielo"
TIE_HIGH = "tiehi"
# Far logic cells named one by one; the rest are counted
LISTED = 5


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--groups", type=int, required=True, help="number of groups, g01 on")
    parser.add_argument("--cells", nargs="+", required=True, help="cells of a group, each as kind:cell:count")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="um, Manhattan, from a logic cell's centre to the nearest group's centre")
    parser.add_argument("--used", help="list of the spares that a change has used, one name a line ('#' starts a comment)")
    parser.add_argument("--out", help="copy of the report, with the failures")
    return parser.parse_args()


def group_plan(entries):
    plan = {}
    for entry in " ".join(entries).split():
        fields = entry.split(":")
        if len(fields) != 3 or not re.fullmatch(r"[a-z0-9]+", fields[0]) or not fields[2].isdigit():
            raise CheckError(f"cannot parse the group cell '{entry}', expected kind:cell:count")
        kind, cell, count = fields[0], fields[1], int(fields[2])
        if kind in plan or count < 1:
            raise CheckError(f"group cell '{entry}' repeats a kind or has no count")
        plan[kind] = (cell, count)
    if plan.get(TIE_LOW, ("", 0))[1] != 1:
        raise CheckError(f"a group needs exactly one {TIE_LOW} cell, which ties its inputs")
    return plan


def read_used(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the list of used spares: {error}")
    used = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        name = text.split()[0]
        if not SPARE.fullmatch(name):
            raise CheckError(f"{path} line {number}: '{name}' is not a spare's name")
        if name in used:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        used.append(name)
    return used


def centre(component, macro, units):
    width, height = macro.width, macro.height
    if component.orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def main(check):
    args = arguments()
    plan = group_plan(args.cells)
    size = sum(count for _, count in plan.values())
    if args.groups < 1:
        raise CheckError(f"--groups is {args.groups}")
    library = read_lefs(args.lef)
    design = read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS"), keep_unplaced=True, strict_nets=True)
    units = design.units
    for component in design.components.values():
        if component.master not in library.macros:
            raise CheckError(f"{args.def_file}: {component.name} is a {component.master}, which no LEF defines")

    # Spares against the plan
    spares = {}
    for name, component in sorted(design.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            check.violation(f"{name} is named as a spare but not as spare_gNN_<kind>_<k>")
            continue
        group, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if name != f"spare_g{group:02d}_{kind}_{index}" or not 1 <= group <= args.groups or \
                kind not in plan or not 1 <= index <= plan[kind][1]:
            check.violation(f"{name} has no place in the plan of {args.groups} groups of {size} cells")
            continue
        cell = FLAVORED.fullmatch(component.master)
        if not cell or cell.group(1) != plan[kind][0]:
            check.violation(f"{name} is a {component.master}, the plan has {plan[kind][0]}")
            continue
        spares[name] = (group, kind, cell.group(2))
        if component.status == "UNPLACED":
            check.violation(f"spare {name} is not placed")

    members = {group: [name for name, entry in spares.items() if entry[0] == group]
               for group in range(1, args.groups + 1)}
    for group, names in members.items():
        prefix = f"spare_g{group:02d}"
        if not names:
            check.violation(f"group g{group:02d} is missing: the layout has no {prefix} cell")
            continue
        absent = [f"{prefix}_{kind}_{index}" for kind, (_, count) in plan.items()
                  for index in range(1, count + 1) if f"{prefix}_{kind}_{index}" not in spares]
        if absent:
            check.violation(f"group g{group:02d} is incomplete: {len(names)} of {size} cells, no {', '.join(absent)}")

    # A used spare is one that the list names. It must have left its tie net on every input and
    # drive a load, and no other spare may do either.
    used = read_used(args.used) if args.used else []
    for name in used:
        if name not in spares:
            check.violation(f"the list of used spares names {name}, which is no spare of the plan in the layout")

    # Ties and loads
    # Every input must be on the group's tie-low net, which the tie-low drives. The tie-high's
    # output is open or on a net of its own without a load, and every other output is open. The
    # flops' clock and scan pins are named, since a clock or a chain link is the likely cause.
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst in spares:
                pin_net[(inst, pin)] = net
    for name, (group, kind, _) in spares.items():
        macro = library.macros[design.components[name].master]
        low = f"spare_g{group:02d}_low"
        high = f"spare_g{group:02d}_high"
        flop = any(pin.use == "CLOCK" for pin in macro.pins.values())
        if name in used:
            check_used(check, design, macro, name, low, high, pin_net)
            continue
        for pin_name, pin in sorted(macro.pins.items()):
            if pin.use in {"POWER", "GROUND"}:
                continue
            if pin.direction not in {"INPUT", "OUTPUT"}:
                raise CheckError(f"{macro.name} pin {pin_name} has direction {pin.direction}, not INPUT or OUTPUT")
            net = pin_net.get((name, pin_name))
            if pin.direction == "INPUT":
                if net == low:
                    continue
                if flop and pin.use == "CLOCK" and net:
                    check.violation(f"spare flop {name} has a clock: {pin_name} is on {net}, not {low}")
                elif flop and pin_name == "SI" and net:
                    check.violation(f"spare flop {name} sits on a chain: {pin_name} is on {net}, not {low}")
                else:
                    check.violation(f"spare {name} input {pin_name} is untied: "
                                    f"{'on ' + net if net else 'unconnected'}, not on {low}")
            elif kind == TIE_LOW:
                if net != low:
                    check.violation(f"tie-low {name} output {pin_name} is {'on ' + net if net else 'unconnected'}, "
                                    f"not on {low}")
            elif kind == TIE_HIGH and net in {None, high}:
                continue
            elif net:
                chained = flop and any(other == "SI" or (inst == "PIN" and other.startswith("scan_out"))
                                       for inst, other in design.nets[net])
                check.violation(f"spare {'flop ' if flop else ''}{name} "
                                f"{'sits on a chain' if chained else 'has an output load'}: {pin_name} drives {net}"
                                f"{', and the list of used spares does not name it' if args.used else ''}")

    # A tie net may reach only spares. A spare on the wrong group's net, or one that is not in the
    # plan, is named above.
    for group in members:
        for net in (f"spare_g{group:02d}_low", f"spare_g{group:02d}_high"):
            for inst, pin in design.nets.get(net, []):
                if not inst.startswith("spare_"):
                    check.violation(f"{net} has an output load beyond the spares: "
                                    f"{'port ' + pin if inst == 'PIN' else inst + '/' + pin}")

    # Logic cells and the nearest group
    spare_area = 0.0
    logic_area = 0.0
    logic = []
    unplaced = []
    points = {}
    for name, component in design.components.items():
        macro = library.macros[component.master]
        if PHYSICAL.match(component.master) or macro.cell_class == "BLOCK" or name.startswith("spare_"):
            if name in spares:
                spare_area += macro.width * macro.height
                if component.status != "UNPLACED":
                    points.setdefault(spares[name][0], []).append(centre(component, macro, units))
            continue
        if component.status == "UNPLACED":
            unplaced.append(name)
            continue
        logic_area += macro.width * macro.height
        logic.append((name, centre(component, macro, units)))
    if unplaced:
        check.violation(f"{len(unplaced)} logic cells are not placed, such as {sorted(unplaced)[0]}, "
                        "so their distance to a group is unknown")
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in sorted(points.items())}
    if not logic:
        raise CheckError(f"{args.def_file} has no placed logic cell")

    far = []
    farthest = 0.0
    if centres:
        for name, (x, y) in logic:
            distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
            farthest = max(farthest, distance)
            if distance > args.max_distance:
                far.append((distance, name, x, y, group))
    else:
        check.violation("no spare group is placed, so no logic cell has a group within reach")
    far.sort(reverse=True)
    for distance, name, x, y, group in far[:LISTED]:
        check.violation(f"logic cell {name} at ({x:.2f}, {y:.2f}) um is {distance:.2f} um from the nearest "
                        f"group g{group:02d}, over {args.max_distance:g} um")
    if len(far) > LISTED:
        check.violation(f"{len(far)} logic cells in all lie over {args.max_distance:g} um from every group")

    # Report
    lines = [f"Spare cells of {args.def_file}", "",
             f"{'kind':<8}{'cell':<10}" + "".join(f"{flavor:>6}" for flavor in FLAVORS) + f"{'total':>7}"]
    for kind, (cell, _) in plan.items():
        counts = [sum(1 for entry in spares.values() if entry[1:] == (kind, flavor)) for flavor in FLAVORS]
        lines.append(f"{kind:<8}{cell:<10}" + "".join(f"{count:>6}" for count in counts) + f"{sum(counts):>7}")
    counts = [sum(1 for entry in spares.values() if entry[2] == flavor) for flavor in FLAVORS]
    lines.append(f"{'all':<18}" + "".join(f"{count:>6}" for count in counts) + f"{len(spares):>7}")

    if args.used:
        lines += ["", f"used       {len(used)} listed in {args.used}: {', '.join(used) if used else 'none'}"]
    lines += ["", f"{'group':<7}{'x (um)':>10}{'y (um)':>10}{'cells':>7}{'free':>6}  used"]
    for group, names in members.items():
        x, y = (f"{value:.2f}" for value in centres[group]) if group in centres else ("-", "-")
        taken = [name for name in names if name in used]
        lines.append(f"g{group:02d}    {x:>10}{y:>10}{len(names):>7}{len(names) - len(taken):>6}  "
                     f"{', '.join(sorted(taken)) if taken else '-'}")

    cells = len(logic) + len(spares)
    area = logic_area + spare_area
    lines += ["", f"spares     {len(spares)} of {cells} standard cells ({100 * len(spares) / cells:.2f}%), "
                  f"{spare_area:.1f} of {area:.1f} um2 ({100 * spare_area / area:.2f}%), without fill, decap and taps",
              f"reach      {len(logic)} logic cells, the farthest {farthest:.2f} um from its nearest group "
              f"(limit {args.max_distance:g} um)"]
    report = "\n".join(lines)
    print(report)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(report + "\n")
                handle.writelines(f"FAIL: {message}\n" for message in check.violations)
        except OSError as error:
            raise CheckError(f"cannot write {args.out}: {error}")
    if args.used:
        check.finish(f"{len(spares)} spares in {len(centres)} groups of {size}, {len(used)} used as listed and "
                     f"wired with a load, every other input on its group's tie-low and no other output load, "
                     f"every logic cell within {args.max_distance:g} um of a group")
    else:
        check.finish(f"{len(spares)} spares in {len(centres)} groups of {size}, every input on its group's tie-low, "
                     f"no output load, every logic cell within {args.max_distance:g} um of a group")


def check_used(check, design, macro, name, low, high, pin_net):
    """A listed spare: no pin on a tie net, every input on a net, and an output with a load"""
    loaded = False
    for pin_name, pin in sorted(macro.pins.items()):
        if pin.use in {"POWER", "GROUND"}:
            continue
        net = pin_net.get((name, pin_name))
        if net in {low, high}:
            check.violation(f"listed spare {name} is still tied: {pin_name} is on {net}")
        elif pin.direction == "INPUT" and not net:
            check.violation(f"listed spare {name} input {pin_name} is unconnected")
        elif pin.direction == "OUTPUT" and net:
            loaded = loaded or any((inst, other) != (name, pin_name) for inst, other in design.nets[net])
    if not loaded:
        check.violation(f"listed spare {name} drives no load")


if __name__ == "__main__":
    Check("check_spares").run(main)
