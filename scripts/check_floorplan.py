#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import statistics
import sys

from design_files import Check, CheckError, read_def, read_lefs, read_netlist, read_settings, read_text

# Targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
# A grade on a given die measures its starting utilization and holds it to this bound.
GIVEN_DIE_UTILIZATION_MAX_PCT = 56.0
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.01
LINE_MACRO = "fakeram_256x64"
FIFO_MACRO = "fakeram7_64x256"
LINE_MACROS = 16
FIFO_MACROS = 2
# The wide-word derivative's line store: one macro for each line of each buffer, buffer 0 mirrored
# west of buffer 1, so that both pin edges face the channel between them
WIDE_LINE_MACRO = "fakeram7_256x256"
WIDE_LINE_MACROS = 4
WIDE_ORIENTATIONS = {0: "FN", 1: "N"}
WIDE_PIN_EDGES = {0: "east", 1: "west"}
ORIENTATIONS = {"N", "FN"}
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
SCAN_CHAINS = 16
# The clk chains may differ by 2% of their mean length, so a later reorder has some room.
CHAIN_BALANCE = 0.02
# clk and rst_n sit beside the clock root, within 2% of the die width of the south edge's middle.
ROOT_WINDOW = 0.02
# Spare flip-flops are tied off and on no chain. They are counted apart from the scan flops.
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+")

PIN_SIDES = [
    (r"pix_", "north"),
    (r"blk_|nbr_|mode_", "south"),
    (r"fifo_", "east"),
    (r"ahb_|scan_|test_mode$|hclk$|hresetn$", "west"),
    (r"clk$|rst_n$", "south"),
]

SETTINGS = ["CORE_UTILIZATION", "ASPECT_RATIO", "MACRO_HALO", "MAX_ROUTING_LAYER", "PDN_TOP_LAYER",
            "SCAN_CHAINS", "LINE_MACRO", "FIFO_MACRO"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", required=True, help="scan chain order (chain, position, instance)")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a given die in um, in place of the outline derived from the synthesized area")
    parser.add_argument("--variant", choices=("banked", "wide"), default="banked",
                        help="line store: sixteen banked 256x64 macros, or the derivative's four 256x256 (needs --die)")
    parser.add_argument("--utilization-reason", metavar="TEXT",
                        help=f"written reason for a starting utilization over {GIVEN_DIE_UTILIZATION_MAX_PCT:g}%% "
                             "on a given die")
    return parser.parse_args()


# RTL hierarchy
def rtl_modules(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.v")))
    if not files:
        raise CheckError(f"no Verilog file in {folder}")
    texts = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            texts[match.group(1)] = match.group(2)
    return texts


def instance_paths(modules, top, masters):
    """Every path from the top to an instance of one of the masters, with that master."""
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", flags=re.S)
    found = []

    def walk(module, prefix):
        for match in pattern.finditer(modules[module]):
            master, name = match.groups()
            path = f"{prefix}{name}"
            if master in masters:
                found.append((path, master))
            if master in modules:
                walk(master, path + ".")

    if top not in modules:
        raise CheckError(f"top module {top} is in no RTL file")
    walk(top, "")
    return found


def first_stages(modules, top):
    """Registers of the synchronizers whose input comes from outside the synchronizer."""
    syncs = [name for name in modules if "sync" in name]
    if not syncs:
        raise CheckError("the RTL has no synchronizer module")
    stages = []
    for path, master in instance_paths(modules, top, set(syncs)):
        body = modules[master]
        registers = set(re.findall(r"\breg\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
        sources = {}
        for target, expression in re.findall(r"(\w+)\s*<=\s*([^;]+);", body):
            sources.setdefault(target, set()).update(re.findall(r"[A-Za-z_]\w*", expression))
        for register in registers:
            if not sources.get(register, set()) & registers:
                stages.append(f"{path}.{register}")
    if not stages:
        raise CheckError("no synchronizer first stage found in the RTL")
    return stages


# Geometry
def macro_box(component, library, units):
    macro = library.macros[component.master]
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_edge(master, orient):
    """The side of a macro that its signal pins are on, as placed."""
    xs = [(rect[1] + rect[3]) / 2 for pin in master.pins.values() if pin.use == "SIGNAL" for rect in pin.rects]
    if not xs:
        raise CheckError(f"macro {master.name} has no signal pin shape in its LEF")
    west = statistics.mean(xs) < master.width / 2
    if orient in {"FN", "S"}:
        west = not west
    return "west" if west else "east"


def wide_line_pairs(check, blocks, library, units, halo):
    """The derivative's line macros u_ram_l<line>_p<buffer>, as each line's pair of boxes, west first"""
    pairs = {}
    for name, component in sorted(blocks.items()):
        if component.master != WIDE_LINE_MACRO:
            continue
        match = re.search(r"u_ram_l(\d)_p(\d)\b", name)
        if not match:
            check.violation(f"line-store macro {name} does not name its line and buffer")
            continue
        line, buffer = (int(value) for value in match.groups())
        if buffer not in WIDE_ORIENTATIONS:
            check.violation(f"line-store macro {name} names buffer {buffer}, the store has buffers 0 and 1")
            continue
        pairs.setdefault(line, {})[buffer] = component
    spans = {}
    for line, members in sorted(pairs.items()):
        if sorted(members) != [0, 1]:
            check.violation(f"line {line} has line-store macros of buffers {sorted(members)}, not 0 and 1")
            continue
        for buffer, component in sorted(members.items()):
            if component.orient != WIDE_ORIENTATIONS[buffer]:
                check.violation(f"line-store macro {component.name} (line {line}, buffer {buffer}) is in "
                                f"{component.orient}, buffer {buffer} belongs in {WIDE_ORIENTATIONS[buffer]}")
            edge = pin_edge(library.macros[component.master], component.orient)
            if edge != WIDE_PIN_EDGES[buffer]:
                check.violation(f"line-store macro {component.name} has its pins on its {edge} edge, "
                                f"buffer {buffer}'s belong on the {WIDE_PIN_EDGES[buffer]}, facing the channel")
        west = macro_box(members[0], library, units)
        east = macro_box(members[1], library, units)
        if west[2] > east[0]:
            check.violation(f"line {line}: buffer 0 ({members[0].name}) is not west of buffer 1 "
                            f"({members[1].name}), so their pin edges share no channel")
        elif east[0] - west[2] < round(halo * units):
            check.violation(f"line {line}'s channel is {(east[0] - west[2]) / units:.3f} um wide, less than the "
                            f"{halo:g} um halo")
        spans[line] = (west, east)
    return spans


def main(check):
    args = arguments()
    wide = args.variant == "wide"
    if wide and not args.die:
        raise CheckError("the wide line store is checked on a given die, and no --die is given")
    line_macro = WIDE_LINE_MACRO if wide else LINE_MACRO
    line_macros = WIDE_LINE_MACROS if wide else LINE_MACROS
    settings = read_settings(args.config, SETTINGS)
    library = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design.units
    core = design.core(library)
    die = design.die
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height

    # Settings
    if float(settings["CORE_UTILIZATION"]) != UTILIZATION_PCT:
        check.violation(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the target is {UTILIZATION_PCT:g}")
    if float(settings["ASPECT_RATIO"]) != ASPECT_RATIO:
        check.violation(f"ASPECT_RATIO is {settings['ASPECT_RATIO']}, the target is {ASPECT_RATIO:g}")
    # The derivative's make sets its own LINE_MACRO, so the settings file holds only its FIFO macro.
    if wide:
        if settings["FIFO_MACRO"] != FIFO_MACRO:
            check.violation(f"FIFO_MACRO is {settings['FIFO_MACRO']}, the floorplan has {FIFO_MACRO}")
    elif settings["LINE_MACRO"] != LINE_MACRO or settings["FIFO_MACRO"] != FIFO_MACRO:
        check.violation(f"LINE_MACRO and FIFO_MACRO are {settings['LINE_MACRO']} and {settings['FIFO_MACRO']}")
    halo = float(settings["MACRO_HALO"])
    if halo <= 0:
        check.violation(f"MACRO_HALO is {halo:g}, so the macros have no keep-out")
    if int(settings["SCAN_CHAINS"]) != SCAN_CHAINS:
        check.violation(f"SCAN_CHAINS is {settings['SCAN_CHAINS']}, the target is {SCAN_CHAINS}")
    layers = library.layers
    for layer in (TOP_SIGNAL_LAYER, SUPPLY_LAYER, settings["MAX_ROUTING_LAYER"], settings["PDN_TOP_LAYER"]):
        if layer not in layers:
            raise CheckError(f"layer {layer} is not a routing layer of the technology LEF")
    if layers.index(settings["MAX_ROUTING_LAYER"]) > layers.index(TOP_SIGNAL_LAYER):
        check.violation(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, above {TOP_SIGNAL_LAYER}")
    if settings["PDN_TOP_LAYER"] != SUPPLY_LAYER:
        check.violation(f"PDN_TOP_LAYER is {settings['PDN_TOP_LAYER']}, the supply pins belong on {SUPPLY_LAYER}")

    # Starting utilization, from the synthesized cells and macros
    modules, instances = read_netlist(args.synth)
    start_area = 0.0
    for module, master, name in instances:
        if master in modules:
            continue
        if master not in library.macros:
            raise CheckError(f"{args.synth}: {name} is a {master}, which no LEF defines")
        macro = library.macros[master]
        start_area += macro.width * macro.height
    start_utilization = 100.0 * start_area / core_area
    placed_area = 0.0
    for component in design.components.values():
        if component.master not in library.macros:
            raise CheckError(f"{args.def_file}: {component.name} is a {component.master}, which no LEF defines")
        macro = library.macros[component.master]
        placed_area += macro.width * macro.height
    placed_utilization = 100.0 * placed_area / core_area

    # Outline
    ratio = core_width / core_height
    if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
        check.violation(f"core is {core_width:.2f} x {core_height:.2f} um, {ratio:.3f}:1, "
                        f"more than {100 * ASPECT_TOLERANCE:g}% from {ASPECT_RATIO:g}:1")

    # Macros
    rtl = rtl_modules(args.rtl)
    expected = dict(instance_paths(rtl, "pme", {line_macro, FIFO_MACRO}))
    blocks = {name: component for name, component in design.components.items()
              if library.macros[component.master].cell_class == "BLOCK"}
    counts = {line_macro: 0, FIFO_MACRO: 0}
    for name, component in sorted(blocks.items()):
        if component.master not in counts:
            check.violation(f"macro {name} is a {component.master}, which the floorplan has no place for")
            continue
        counts[component.master] += 1
        if expected.get(name) != component.master:
            check.violation(f"macro {name} ({component.master}) is not an RTL instance of that macro")
        if component.orient not in ORIENTATIONS:
            check.violation(f"macro {name} is in orientation {component.orient}, not N or FN")
        box = macro_box(component, library, units)
        gap = (core[3] - box[3]) / units
        row_height = min(height for width, height in library.sites.values())
        if gap < 0 or gap >= row_height:
            check.violation(f"macro {name} top is {gap:.3f} um below the core's north edge, not flush")
    for name, master in sorted(expected.items()):
        if name not in blocks:
            check.violation(f"RTL macro {name} ({master}) is not in the DEF")
    if counts[line_macro] != line_macros or counts[FIFO_MACRO] != FIFO_MACROS:
        check.violation(f"{counts[line_macro]} {line_macro} and {counts[FIFO_MACRO]} {FIFO_MACRO}, "
                        f"the floorplan has {line_macros} and {FIFO_MACROS}")

    # Line-store pairs in bus order, each face to face
    pairs = {}
    for name, component in blocks.items():
        match = re.search(r"u_ram_l(\d)_b(\d)_p(\d)\b", name)
        if component.master == LINE_MACRO and match:
            line, bank, buffer = (int(value) for value in match.groups())
            pairs.setdefault(4 * line + bank, []).append(component)
        elif component.master == LINE_MACRO:
            check.violation(f"line-store macro {name} does not name its line, bank and buffer")
    spans = {}
    for pair, members in sorted(pairs.items()):
        if len(members) != 2:
            check.violation(f"line-store pair {pair} has {len(members)} macros")
            continue
        west, east = sorted(members, key=lambda component: component.x)
        if pin_edge(library.macros[west.master], west.orient) != "east" or \
           pin_edge(library.macros[east.master], east.orient) != "west":
            check.violation(f"line-store pair {pair} ({west.name} {west.orient}, {east.name} {east.orient}) "
                            "is not face to face")
        spans[pair] = (macro_box(west, library, units), macro_box(east, library, units))
    # The derivative holds no 256x64, so the banked pairs above are empty for it.
    if wide:
        spans = wide_line_pairs(check, blocks, library, units, halo)
    order = sorted(spans, key=lambda pair: spans[pair][0][0])
    if order != sorted(spans):
        check.violation(f"line-store pairs run {order} west to east, not in bus order")
    for first, second in zip(order, order[1:]):
        if spans[first][1][2] > spans[second][0][0]:
            check.violation(f"line-store pairs {first} and {second} interleave")

    fifo = sorted((component for component in blocks.values() if component.master == FIFO_MACRO),
                  key=lambda component: component.x)
    if len(fifo) == 2:
        if pin_edge(library.macros[FIFO_MACRO], fifo[0].orient) != "east" or \
           pin_edge(library.macros[FIFO_MACRO], fifo[1].orient) != "west":
            check.violation(f"FIFO macros ({fifo[0].name} {fifo[0].orient}, {fifo[1].name} {fifo[1].orient}) "
                            "are not face to face")
        line_east = max((span[1][2] for span in spans.values()), default=0)
        if macro_box(fifo[0], library, units)[0] < line_east:
            check.violation("the FIFO macros are not east of the line store")
        east_gap = (core[2] - macro_box(fifo[1], library, units)[2]) / units
        if east_gap > halo:
            check.violation(f"the FIFO pair ends {east_gap:.2f} um short of the core's east edge")

    # North row, read from the placed macros: the pairs and the FIFO pair as placed, a halo between
    # neighbors and one at each end
    boxes = {name: macro_box(component, library, units) for name, component in blocks.items()}
    for name, box in sorted(boxes.items()):
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            check.violation(f"macro {name} lies outside the core")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            one, two = boxes[name], boxes[other]
            if one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]:
                check.violation(f"macros {name} and {other} overlap")
    groups = [(f"line-store pair {pair}", spans[pair][0][0], spans[pair][1][2]) for pair in order]
    if len(fifo) == 2:
        fifo_west, fifo_east = macro_box(fifo[0], library, units)[0], macro_box(fifo[1], library, units)[2]
        groups.append(("the FIFO pair", fifo_west, fifo_east))
    for (name, _, east), (next_name, west, _) in zip(groups, groups[1:]):
        if west - east < round(halo * units):
            check.violation(f"{next_name} stands {(west - east) / units:.3f} um east of {name}, "
                            f"less than the {halo:g} um halo")
    row_width = (sum(east - west for _, west, east in groups) + round(halo * units) * (len(groups) + 1)) / units
    if core_width < row_width - 0.5 / units:
        check.violation(f"core is {core_width:.3f} um wide, narrower than the north row's {row_width:.3f} um "
                        f"read from the placed macros")

    # Outline rule: a given die, or the width derived from the synthesized area at the target
    # utilization, or the row's width where that is larger, with the height at the aspect ratio
    derived_width = math.sqrt(ASPECT_RATIO * start_area / (UTILIZATION_PCT / 100.0))
    row_sets_width = row_width > derived_width
    if args.die:
        die_width = (die[2] - die[0]) / units
        die_height = (die[3] - die[1]) / units
        if abs(die_width - args.die[0]) > 0.5 / units or abs(die_height - args.die[1]) > 0.5 / units:
            check.violation(f"die is {die_width:.3f} x {die_height:.3f} um, the given die is "
                            f"{args.die[0]:.3f} x {args.die[1]:.3f} um")
        if start_utilization > GIVEN_DIE_UTILIZATION_MAX_PCT and not args.utilization_reason:
            check.violation(f"starting utilization is {start_utilization:.1f}% on the given die, over "
                            f"{GIVEN_DIE_UTILIZATION_MAX_PCT:g}%")
    elif row_sets_width:
        if core_width > row_width * (1 + ASPECT_TOLERANCE):
            check.violation(f"core is {core_width:.3f} um wide, more than {100 * ASPECT_TOLERANCE:g}% over the "
                            f"north row's {row_width:.3f} um that sets it")
        if start_utilization > UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:
            check.violation(f"starting utilization is {start_utilization:.1f}%, over the target of "
                            f"{UTILIZATION_PCT:g}% +/- {UTILIZATION_TOLERANCE_PCT:g}")
    elif abs(start_utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        check.violation(f"starting utilization is {start_utilization:.1f}%, the target is "
                        f"{UTILIZATION_PCT:g}% +/- {UTILIZATION_TOLERANCE_PCT:g}")

    # Keep-outs
    keepouts = []
    for component in blocks.values():
        box = macro_box(component, library, units)
        margin = round(halo * units)
        keepouts.append((component.name, box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    intruders = []
    for component in design.components.values():
        if component.name in blocks:
            continue
        macro = library.macros[component.master]
        x2 = component.x + round(macro.width * units)
        y2 = component.y + round(macro.height * units)
        for name, left, bottom, right, top in keepouts:
            if component.x < right and left < x2 and component.y < top and bottom < y2:
                intruders.append(f"{component.name} ({component.master}) near {name}")
    if intruders:
        check.violation(f"{len(intruders)} standard cells lie within the {halo:g} um halo of a macro, "
                        f"such as {'; '.join(intruders[:3])}")

    # Pin sides, order and layers
    die_width = (die[2] - die[0]) / units
    supplies = 0
    south_middle = (die[0] + die[2]) / 2
    for name, pin in sorted(design.pins.items()):
        if pin.use in {"POWER", "GROUND"}:
            supplies += 1
            if set(pin.layers) != {SUPPLY_LAYER}:
                check.violation(f"supply pin {name} is on {sorted(set(pin.layers))}, not only {SUPPLY_LAYER}")
            continue
        above = [layer for layer in pin.layers if layers.index(layer) > layers.index(TOP_SIGNAL_LAYER)]
        if above:
            check.violation(f"signal pin {name} is on {above[0]}, above {TOP_SIGNAL_LAYER}")
        if pin.x is None:
            check.violation(f"pin {name} is not placed")
            continue
        distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        side = min(distances, key=distances.get)
        rules = [wanted for pattern, wanted in PIN_SIDES if re.match(pattern, name)]
        if not rules:
            check.violation(f"pin {name} has no side in the floorplan")
        elif side != rules[0]:
            check.violation(f"pin {name} is on the {side} edge, it belongs on the {rules[0]}")
        if name in {"clk", "rst_n"} and abs(pin.x - south_middle) / units > ROOT_WINDOW * die_width:
            check.violation(f"pin {name} is {(pin.x - south_middle) / units:+.1f} um from the middle of the south edge")
    if supplies == 0:
        check.violation("the DEF has no supply pin")

    bus = []
    for name, pin in design.pins.items():
        match = re.fullmatch(r"blk_data\[(\d+)\]", name)
        if match and pin.x is not None:
            bus.append((int(match.group(1)), pin.x))
    bus.sort()
    for (bit, x), (next_bit, next_x) in zip(bus, bus[1:]):
        if next_x <= x:
            check.violation(f"blk_data[{next_bit}] is not east of blk_data[{bit}]")
    astray = [f"blk_data[{bit}] at x {x / units:.2f} um" for bit, x in bus
              if not wide and bit // 60 in spans and not spans[bit // 60][0][0] <= x <= spans[bit // 60][1][2]]
    if astray:
        check.violation(f"{len(astray)} blk_data pins are not under the line-store pair that holds their "
                        f"pixels, such as {astray[0]}")
    if len(bus) != 480:
        check.violation(f"{len(bus)} placed blk_data pins, the bus has 480")
    if 4 in spans and not wide:
        channel = (spans[4][0][2], spans[4][1][0])
        for name, pin in design.pins.items():
            if name.startswith("pix_") and pin.x is not None and not channel[0] <= pin.x <= channel[1]:
                check.violation(f"pin {name} is not over the channel of the fifth line-store pair")

    # Scan chains
    chains = read_chains(args.chains)
    if len(chains) != SCAN_CHAINS or sorted(chains) != list(range(SCAN_CHAINS)):
        check.violation(f"the chain report holds chains {sorted(chains)}, the target is 0 to {SCAN_CHAINS - 1}")
    domain_of = clock_tracer(design, library)
    stages = first_stages(rtl, "pme")
    stage_flops = {}
    for stage in stages:
        pattern = re.compile(re.escape(stage) + r"(\$|\[|$)")
        found = [name for name in design.components if pattern.match(name)]
        if not found:
            raise CheckError(f"synchronizer first stage {stage} matches no instance in the DEF")
        for name in found:
            stage_flops[name] = stage
    scan_flops = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    spare_flops = {name for name in scan_flops if SPARE.fullmatch(name)}
    scan_flops -= spare_flops
    placed = set()
    for chain, flops in sorted(chains.items()):
        wanted = "hclk" if chain == 0 else "clk"
        wrong = []
        for name in flops:
            if name not in design.components:
                raise CheckError(f"chain {chain} flop {name} is not in the DEF")
            if name in placed:
                check.violation(f"flop {name} is in more than one chain position")
            placed.add(name)
            if name in spare_flops:
                check.violation(f"chain {chain} holds spare flop {name}")
                continue
            if name not in scan_flops:
                check.violation(f"chain {chain} flop {name} is a {design.components[name].master}, not a scan flop")
            domain = domain_of(name)
            if domain != wanted:
                wrong.append(f"{name} ({domain})")
            if name in stage_flops:
                check.violation(f"chain {chain} holds synchronizer first stage {name}")
        if wrong:
            check.violation(f"chain {chain} must hold only {wanted} flops, it holds {len(wrong)} others, "
                            f"such as {wrong[0]}")
        if flops and flops[-1] in stage_flops:
            check.violation(f"chain {chain} ends on synchronizer first stage {flops[-1]}")
    missing = scan_flops - placed
    if missing:
        check.violation(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    core_lengths = [len(chains[chain]) for chain in chains if chain != 0]
    spread = 0
    if core_lengths:
        mean = statistics.mean(core_lengths)
        spread = max(core_lengths) - min(core_lengths)
        if spread > max(1, CHAIN_BALANCE * mean):
            check.violation(f"clk chains run from {min(core_lengths)} to {max(core_lengths)} flops, "
                            f"more than {100 * CHAIN_BALANCE:g}% of their mean {mean:.0f} apart")
        if 0 in chains and len(chains[0]) > max(core_lengths):
            check.violation(f"the hclk chain has {len(chains[0])} flops, longer than every clk chain")

    # The pixel pins over the lower pair's channel are a preference of the derivative, reported only.
    notes = ""
    if wide and 1 in spans:
        channel = (spans[1][0][2], spans[1][1][0])
        pixel = [pin.x for name, pin in design.pins.items() if name.startswith("pix_") and pin.x is not None]
        over = sum(1 for x in pixel if channel[0] <= x <= channel[1])
        widths = ", ".join(f"line {line} {(spans[line][1][0] - spans[line][0][2]) / units:.2f} um"
                           for line in sorted(spans))
        notes = (f"channels {widths}, {over} of {len(pixel)} pix_ pins over the lower pair's channel "
                 f"({channel[0] / units:.2f} to {channel[1] / units:.2f} um), ")
    if args.utilization_reason and start_utilization > GIVEN_DIE_UTILIZATION_MAX_PCT:
        notes += f"over {GIVEN_DIE_UTILIZATION_MAX_PCT:g}% for the written reason: {args.utilization_reason}, "

    check.finish(
        f"starting utilization {start_utilization:.1f}% (placed {placed_utilization:.1f}%), "
        f"core {core_width:.2f} x {core_height:.2f} um = {ratio:.3f}:1, "
        + (f"given die {args.die[0]:.3f} x {args.die[1]:.3f} um (at most {GIVEN_DIE_UTILIZATION_MAX_PCT:g}% at the "
           f"start), " if args.die else
           f"width set by {'the north row' if row_sets_width else 'the area'} (row {row_width:.2f} um, "
           f"from the area {derived_width:.2f} um), ")
        + notes
        + f"{counts[line_macro]}+{counts[FIFO_MACRO]} macros N/FN flush north in {'line' if wide else 'bus'} order, "
        f"halo {halo:g} um clear, {len(design.pins)} pins on their sides, "
        f"{len(chains)} chains ({len(chains.get(0, []))} hclk, clk {min(core_lengths, default=0)}"
        f"-{max(core_lengths, default=0)} flops)"
        + (f", {len(spare_flops)} spare flops on no chain" if spare_flops else ""))


def read_chains(path):
    chains = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise CheckError(f"{path}: the header is not 'chain, position, instance'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} is out of sequence")
        flops.append(name)
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


def clock_tracer(design, library):
    """The clock port that reaches a flop's CLK pin through buffers, inverters and clock gates."""
    pin_net = {}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pin_net[(inst, pin)] = net
            component = design.components.get(inst)
            if component is None:
                raise CheckError(f"net {net} connects {inst}, which is not a component")
            lef_pin = library.macros[component.master].pins.get(pin)
            if lef_pin is not None and lef_pin.direction == "OUTPUT":
                drivers[net] = (inst, pin)
    cache = {}

    def port_of(net, depth=0):
        if net in cache:
            return cache[net]
        if depth > 64 or net not in drivers:
            raise CheckError(f"clock net {net} has no driver that can be traced")
        inst, pin = drivers[net]
        if inst == "PIN":
            cache[net] = pin
            return pin
        master = library.macros[design.components[inst].master]
        if master.name.startswith("ICG"):
            through = "CLK"
        else:
            inputs = [name for name, lef_pin in master.pins.items()
                      if lef_pin.direction == "INPUT" and lef_pin.use == "SIGNAL"]
            if len(inputs) != 1:
                raise CheckError(f"clock net {net} is driven by {inst} ({master.name}), which is no "
                                 "buffer, inverter or clock gate")
            through = inputs[0]
        if (inst, through) not in pin_net:
            raise CheckError(f"{inst}/{through} on the clock path is unconnected")
        cache[net] = port_of(pin_net[(inst, through)], depth + 1)
        return cache[net]

    def domain_of(flop):
        if (flop, "CLK") not in pin_net:
            raise CheckError(f"flop {flop} has no CLK connection in the DEF")
        return port_of(pin_net[(flop, "CLK")])

    return domain_of


if __name__ == "__main__":
    Check("check_floorplan").run(main)
