#!/usr/bin/env python3
"""Cells and area of pme by unit, and what the layout adds to the synthesized netlist."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

from design_files import CheckError, read_def, read_lefs, read_netlist

# Units by instance path, in the order of the data flow
UNITS = [
    ("pixel input", "u_pixel_in"),
    ("line store control", "u_line_store"),
    ("block former", "u_block_former"),
    ("palette", "u_coder/u_palette"),
    ("matcher", "u_coder/u_matcher"),
    ("history", "u_coder/u_history"),
    ("coder stage sequence", "u_coder"),
    ("cost", "u_coder/u_cost"),
    ("decision", "u_coder/u_decision"),
    ("FIFO control", "u_fifo"),
    ("AHB slave", "u_ahb_slave"),
    ("register file", "u_regfile"),
    ("configuration crossing", "u_config_cdc"),
    ("status crossing", "u_status_cdc"),
    ("two-flop synchronizers", None),
    ("reset synchronizer", "u_reset_sync"),
    ("top level", ""),
]
SYNCHRONIZER = re.compile(r"^u_\w+_sync$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|HB)")


def unit_of(name):
    parts = name.split("/")[:-1]
    if parts[:1] == ["u_reset_sync"]:
        return "reset synchronizer"
    if len(parts) > 1 and SYNCHRONIZER.match(parts[1]):
        return "two-flop synchronizers"
    best, depth = "top level", 0
    for unit, path in UNITS:
        if not path:
            continue
        prefix = path.split("/")
        if parts[:len(prefix)] == prefix and len(prefix) > depth:
            best, depth = unit, len(prefix)
    return best


class Run:
    """One synthesis of the breakdown, from the cell list that its script writes."""

    def __init__(self, path):
        self.path = path
        self.cells = Counter()
        self.area = defaultdict(float)
        self.registers = Counter()
        self.library_cells = Counter()
        self.register_names = set()
        self.macros = 0
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        if not lines or lines[0].split("\t") != ["name", "cell", "area", "macro"]:
            raise CheckError(f"{path} does not begin with the header name, cell, area, macro")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4 or fields[3] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            name, cell, area, macro = fields
            if macro == "1":
                self.macros += 1
                continue
            unit = unit_of(name)
            self.cells[unit] += 1
            self.area[unit] += float(area)
            self.library_cells[cell] += 1
            if REGISTER.match(cell):
                self.registers[unit] += 1
                self.register_names.add(name.replace("/", "."))
        if not self.cells:
            raise CheckError(f"{path} lists no standard cell")

    def total_cells(self):
        return sum(self.cells.values())

    def total_area(self):
        return sum(self.area.values())


def inverters_at_outputs(path):
    """Inverters that drive an output port of their own module, by module and counted at each
    of its places, in a netlist that keeps the units. The top module comes last."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    counts = Counter()
    modules = re.findall(r"^module (\S+?)\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not modules:
        raise CheckError(f"{path} defines no module")
    # Places of each module, through the levels above it
    names = [module for module, _ in modules]
    places = Counter({names[-1]: 1})
    for module, body in reversed(modules):
        for child in re.findall(r"^\s*(\S+)\s+\S+\s*\(", body, re.M):
            if child in names:
                places[child] += places[module]
    for module, body in modules:
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
            outputs.update(port.strip() for port in declaration.split(","))
        for pins in re.findall(r"^\s*INV\w+\s+\S+\s*\((.*?)\);", body, re.S | re.M):
            driven = re.search(r"\.Y\(\s*\\?([^\s\[)]+)", pins)
            if driven and driven.group(1) in outputs:
                counts[module] += places[module]
    return counts


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def grouped_number(value, digits=0):
    return f"{value:,.{digits}f}"


# Synthesis by unit
def synthesis_tables(args):
    apart = Run(f"{args.size_dir}/units_{args.depth}/cells.tsv")
    grouped = Run(f"{args.size_dir}/grouped/cells.tsv")
    flat = Run(f"{args.size_dir}/flat/cells.tsv")
    if grouped.library_cells != flat.library_cells or grouped.register_names != flat.register_names:
        raise CheckError(f"the grouped run ({grouped.total_cells()} cells, {grouped.total_area():.1f} um2) "
                         f"does not have the cells and registers of the flat run ({flat.total_cells()}, "
                         f"{flat.total_area():.1f})")
    if sum(apart.registers.values()) != sum(flat.registers.values()):
        raise CheckError("the run by units and the flat run keep a different number of registers")

    rows = []
    for unit, _ in UNITS:
        rows.append([unit, grouped_number(apart.registers[unit]), grouped_number(apart.cells[unit]),
                     grouped_number(apart.area[unit], 1), f"{100 * apart.area[unit] / apart.total_area():.1f}%",
                     grouped_number(grouped.cells[unit]), grouped_number(grouped.area[unit], 1)])
    rows.append(["sum of units", grouped_number(sum(apart.registers.values())),
                 grouped_number(apart.total_cells()), grouped_number(apart.total_area(), 1), "100%",
                 grouped_number(grouped.total_cells()), grouped_number(grouped.total_area(), 1)])
    header = ["unit", "registers", "cells", "area (um2)", "share of area", "cells, flat", "area, flat (um2)"]
    units = list_table(header, rows, [26, 11, 11, 11, 11, 11, 11])

    extra_cells = apart.total_cells() - flat.total_cells()
    extra_area = apart.total_area() - flat.total_area()
    inverters = inverters_at_outputs(f"{args.size_dir}/units_{args.depth}/pme.v")
    extra_inverters = (sum(count for cell, count in apart.library_cells.items() if cell.startswith("INV"))
                       - sum(count for cell, count in flat.library_cells.items() if cell.startswith("INV")))
    summary = [
        f"flat synthesis: {flat.total_cells()} cells, {flat.total_area():.1f} um2, {flat.macros} macros; "
        f"the grouped run has the same library cells and registers",
        f"units kept apart: {apart.total_cells()} cells, {apart.total_area():.1f} um2, "
        f"{extra_cells:+d} cells ({100 * extra_cells / flat.total_cells():+.1f}%), "
        f"{extra_area:+.1f} um2 ({100 * extra_area / flat.total_area():+.1f}%) against flat",
        f"units kept apart: {extra_inverters:+d} inverters against flat; {sum(inverters.values())} inverters "
        f"drive unit outputs: " + ", ".join(f"{module} {count}" for module, count in inverters.most_common()),
    ]

    # History depth
    depth_rows = []
    runs = {depth: Run(f"{args.size_dir}/units_{depth}/cells.tsv") for depth in args.depths}
    for depth, run in sorted(runs.items()):
        matcher = run.cells["matcher"] + run.cells["history"]
        depth_rows.append([str(depth), grouped_number(run.cells["matcher"]), grouped_number(run.cells["history"]),
                           grouped_number(run.total_cells() - matcher), grouped_number(run.total_cells()),
                           grouped_number(run.total_area(), 1)])
    depths = list_table(["depth", "matcher", "history", "other units", "all cells", "area (um2)"],
                        depth_rows, [12, 16, 16, 16, 16, 16])
    ordered = sorted(runs.items())
    for (low, small), (high, large) in zip(ordered, ordered[1:]):
        per_entry = [(large.cells[unit] - small.cells[unit]) / (high - low) for unit in ("matcher", "history")]
        per_area = [(large.area[unit] - small.area[unit]) / (high - low) for unit in ("matcher", "history")]
        rest = ((large.total_cells() - large.cells["matcher"] - large.cells["history"])
                - (small.total_cells() - small.cells["matcher"] - small.cells["history"]))
        summary.append(f"depth {low} to {high}, per entry: matcher {per_entry[0]:.0f} cells "
                       f"{per_area[0]:.2f} um2, history {per_entry[1]:.0f} cells {per_area[1]:.2f} um2, "
                       f"other units {rest / (high - low):+.0f} cells")
    base = runs[args.depth]
    summary.append(f"depth {args.depth}, average per entry: matcher {base.cells['matcher'] / args.depth:.0f} "
                   f"cells, history {base.cells['history'] / args.depth:.0f} cells")
    return units, depths, summary, flat


# Layout additions
ADDED = [
    ("tie cells, split among their loads", lambda name, master: master.startswith("TIE")),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name)),
    ("slew repair buffers", lambda name, master: re.match(r"^load_slew\d+$", name)),
    ("capacitance repair buffers", lambda name, master: re.match(r"^max_cap\d+$", name)),
    ("repair buffers and inverters", lambda name, master: re.match(r"^rebuffer\d+$", name)),
    ("gates of rebuilt logic", lambda name, master: re.match(r"^remap\d+$", name)),
    ("clock tree buffers and inverters", lambda name, master: re.match(r"^clkbuf_", name)),
    ("SRAM clock buffers", lambda name, master: re.match(r"^sram_clock_", name)),
    ("hold buffers", lambda name, master: re.match(r"^hold\d+$", name)),
]


def cell_area(library, master):
    if master not in library.macros:
        raise CheckError(f"{master} is in no LEF")
    macro = library.macros[master]
    return macro.width * macro.height


def hold_sinks(design, name, output_net, depth=0):
    """Loads that a hold buffer reaches, through any buffers and inverters behind it."""
    loads = []
    for instance, pin in design.nets[output_net[name]]:
        if instance == name:
            continue
        master = design.components[instance].master if instance != "PIN" else ""
        if instance != "PIN" and BUFFER_OR_INVERTER.match(master) and pin == "A" and depth < 64:
            loads += hold_sinks(design, instance, output_net, depth + 1)
        else:
            loads.append((instance, master, pin))
    return loads


def layout_tables(args, flat):
    library = read_lefs(args.lef)
    fill = set(args.fill_cells.split())
    modules, instances = read_netlist(args.netlist)
    synthesized = {name: master for module, master, name in instances if master not in modules}
    final = read_def(args.final_def, sections=("COMPONENTS", "NETS"))
    stages = [(label, read_def(path, sections=("COMPONENTS",)).components) for label, path in args.stage_def]

    def counted(master):
        macro = library.macros.get(master)
        if macro is None:
            raise CheckError(f"{master} is in no LEF")
        return master not in fill and master != args.tap_cell and macro.cell_class != "BLOCK"

    start = {name: master for name, master in synthesized.items() if counted(master)}
    start_area = sum(cell_area(library, master) for master in start.values())
    if len(start) != flat.total_cells() or abs(start_area - flat.total_area()) > 0.05:
        raise CheckError(f"{args.netlist} ({len(start)} cells, {start_area:.1f} um2) is not the flat run")

    rows = []
    placed = len(start)
    placed_area = start_area
    rows.append(["synthesized netlist", grouped_number(len(start)), grouped_number(start_area, 1), ""])

    # Same names, other cells
    scan = resized = 0
    scan_area = resized_area = 0.0
    for name, master in start.items():
        component = final.components.get(name)
        if component is None:
            continue
        twin = re.sub(r"^DFFHQN", "SDFH", master)
        if twin != master and component.master.startswith("SDFH"):
            scan += 1
            scan_area += cell_area(library, twin) - cell_area(library, master)
            master = twin
        if component.master != master:
            resized += 1
            resized_area += cell_area(library, component.master) - cell_area(library, master)
    placed_area += scan_area + resized_area
    rows.append(["scan swap, flip-flops to SDFH", "0", f"{scan_area:+,.1f}", f"{scan:,} swapped"])
    rows.append(["resized, size or threshold", "0", f"{resized_area:+,.1f}", f"{resized:,} cells"])

    # Removed
    removed = [master for name, master in start.items() if name not in final.components]
    if any(REGISTER.match(master) for master in removed):
        raise CheckError("a register of the synthesized netlist is missing from the layout")
    removed_buffers = [master for master in removed if BUFFER_OR_INVERTER.match(master)]
    removed_gates = [master for master in removed if not BUFFER_OR_INVERTER.match(master)]
    for label, masters in (("removed buffers and inverters", removed_buffers),
                           ("removed gates", removed_gates)):
        area = sum(cell_area(library, master) for master in masters)
        rows.append([label, f"{-len(masters):+,}", f"{-area:+,.1f}", ""])
        placed -= len(masters)
        placed_area -= area

    # Added
    added = defaultdict(list)
    uncounted = Counter()
    uncounted_area = defaultdict(float)
    for name, component in final.components.items():
        master = component.master
        if name in synthesized and counted(master):
            continue
        if not counted(master):
            kind = ("taps and end caps" if master == args.tap_cell
                    else "fill and decap" if master in fill else "macros")
            uncounted[kind] += 1
            uncounted_area[kind] += cell_area(library, master)
            continue
        for label, test in ADDED:
            if test(name, master):
                added[label].append(name)
                break
        else:
            raise CheckError(f"{name} ({master}) is of no known kind of added cell")
    output_net = {}
    for net, connections in final.nets.items():
        for instance, pin in connections:
            if pin == "Y":
                output_net[instance] = net
    for label, _ in ADDED:
        names = added[label]
        area = sum(cell_area(library, final.components[name].master) for name in names)
        notes = []
        first_seen = Counter()
        for name in names:
            first_seen[next((stage for stage, components in stages if name in components), args.later)] += 1
        notes.append(", ".join(f"{count:,} {stage}" for stage, count in first_seen.items()))
        if label == "clock tree buffers and inverters":
            inverters = sum(1 for name in names if final.components[name].master.startswith("INV"))
            notes.append(f"{len(names) - inverters} buffers, {inverters} inverters")
        if label == "hold buffers":
            kinds = Counter()
            for name in names:
                loads = hold_sinks(final, name, output_net)
                if any(master.startswith("fakeram") for _, master, _ in loads):
                    kinds["at SRAM inputs"] += 1
                elif loads and all(pin == "SI" for _, _, pin in loads):
                    kinds["on scan links only"] += 1
                else:
                    kinds["elsewhere"] += 1
            notes.append(", ".join(f"{count:,} {kind}" for kind, count in kinds.most_common()))
        rows.append([label, f"{len(names):+,}", f"{area:+,.1f}", "; ".join(notes)])
        placed += len(names)
        placed_area += area
    rows.append(["placed cells", grouped_number(placed), grouped_number(placed_area, 1), ""])
    for kind in ("taps and end caps", "fill and decap", "macros"):
        rows.append([f"not counted: {kind}", grouped_number(uncounted[kind]),
                     grouped_number(uncounted_area[kind], 1), ""])

    # The sign-off's own figures, which must be of this layout
    try:
        with open(args.signoff_report, encoding="utf-8") as handle:
            report = json.load(handle)
        figures = report["figures"]
        signoff_cells = int(figures["placed_cells"])
        signoff_area = float(figures["cell_area_um2"])
        signoff_layout = report["inputs"][args.final_def]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot take placed_cells, cell_area_um2 and the checksum of {args.final_def} "
                         f"from {args.signoff_report}: {error}")
    with open(args.final_def, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != signoff_layout:
            raise CheckError(f"{args.signoff_report} is of another layout than {args.final_def}")
    if placed != signoff_cells or abs(placed_area - signoff_area) > 0.05:
        raise CheckError(f"the additions come to {placed} cells, {placed_area:.2f} um2, but the sign-off "
                         f"counts {signoff_cells} cells, {signoff_area:.2f} um2")
    counted_now = sum(1 for component in final.components.values() if counted(component.master))
    if counted_now != placed:
        raise CheckError(f"{args.final_def} holds {counted_now} counted cells, not {placed}")
    table = list_table(["change from synthesis", "cells", "area (um2)", "of which"], rows, [34, 12, 12, 42])
    summary = [f"layout: {placed} placed cells, {placed_area:.2f} um2, equal to the sign-off's "
               f"placed_cells and cell_area_um2"]
    return table, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size-dir", required=True)
    parser.add_argument("--depth", type=int, required=True, help="the build's HISTORY_DEPTH")
    parser.add_argument("--depths", type=int, nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the layout took")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--stage-def", nargs=2, action="append", default=[], metavar=("LABEL", "DEF"))
    parser.add_argument("--later", default="later", help="label of cells that no stage DEF holds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill-cells", required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.depth not in args.depths:
        raise CheckError(f"--depths {args.depths} leaves out the build's depth {args.depth}")

    units, depths, summary, flat = synthesis_tables(args)
    layout, layout_summary = layout_tables(args, flat)
    text = "\n\n".join([
        "Synthesis by unit", units,
        "History depth, units kept apart", depths,
        "Layout additions", layout,
        "\n".join(summary + layout_summary),
    ]) + "\n"
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"size_breakdown: ERROR: {error}")
        sys.exit(2)
