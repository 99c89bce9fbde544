#!/usr/bin/env python3
"""Writes the floorplan check's test layouts: one that meets every target, one whose width the north
row sets, and one case for each fault.

Generated into OUT/<case>/ (layout.def, synth.v, chains.tsv, config.mk), never committed.
The layout has the block's outline, macros and port groups, a few flops in sixteen chains and one
synchronizer, and none of its logic.
"""

import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from design_files import read_lefs  # noqa: E402

UNITS = 1000
SITE = (54, 270)
ROWS = 378
SITES = 9431
MARGIN = 1080
LINE = (16720, 42000)
FIFO = (33250, 46800)
LINE_CHANNEL = 7020
FIFO_CHANNEL = 30024
HALO = 2000
FILL_CELL = "DECAPx10_ASAP7_75t_R"
# North row with its gaps and end halos, and its width on whole sites
ROW = 8 * (2 * LINE[0] + LINE_CHANNEL) + 7 * HALO + 2 * FIFO[0] + FIFO_CHANNEL + 3 * HALO
ROW_SITES = -(-ROW // SITE[0])
# Standard cells of the outlines that the row sets, too few for the area to set the width
ROW_CELL_AREA = 5000.0


def core_and_die(sites, rows):
    core = (MARGIN, MARGIN, MARGIN + sites * SITE[0], MARGIN + rows * SITE[1])
    return core, (0, 0, core[2] + MARGIN, core[3] + MARGIN)

SETTINGS = {
    "CORE_UTILIZATION": "52",
    "ASPECT_RATIO": "5",
    "MACRO_HALO": "2.0",
    "MAX_ROUTING_LAYER": "M7",
    "PDN_TOP_LAYER": "M9",
    "SCAN_CHAINS": "16",
    "LINE_MACRO": "fakeram_256x64",
    "FIFO_MACRO": "fakeram7_64x256",
}


def base_layout(sites, rows, fill_count):
    core, die = core_and_die(sites, rows)
    layout = {"components": [], "pins": {}, "nets": {}, "chains": {}, "settings": dict(SETTINGS),
              "sites": sites, "rows": rows, "fill": fill_count, "end": True}
    components = layout["components"]

    # Macros
    top = core[3] - 36
    x = core[0]
    spans = {}
    for line in range(2):
        for bank in range(4):
            west, east = x, x + LINE[0] + LINE_CHANNEL
            for buffer, (left, orient) in enumerate(((west, "FN"), (east, "N"))):
                components.append([f"u_line_store.u_ram_l{line}_b{bank}_p{buffer}.u_macro", "fakeram_256x64",
                                   left, top - LINE[1], orient])
            spans[4 * line + bank] = (west, east + LINE[0])
            x = east + LINE[0] + HALO
    fifo_east = core[2] - FIFO[0]
    fifo_west = fifo_east - FIFO_CHANNEL - FIFO[0]
    components.append(["u_fifo.u_ram_0.u_macro", "fakeram7_64x256", fifo_west, top - FIFO[1], "FN"])
    components.append(["u_fifo.u_ram_1.u_macro", "fakeram7_64x256", fifo_east, top - FIFO[1], "N"])

    # Flops in the south band, on the first row
    flop_x = [20000]

    def place(name, master):
        components.append([name, master, flop_x[0], core[1], "N"])
        flop_x[0] += 3000

    clock_nets = layout["nets"]
    clock_nets["clk"] = [("PIN", "clk")]
    clock_nets["hclk"] = [("PIN", "hclk")]
    clock_nets["gated_clk"] = []
    clock_nets["buffered_clk"] = []
    place("u_gate.u_icg", "ICGx1_ASAP7_75t_R")
    clock_nets["clk"].append(("u_gate.u_icg", "CLK"))
    clock_nets["gated_clk"].append(("u_gate.u_icg", "GCLK"))
    place("clock_buffer", "BUFx2_ASAP7_75t_R")
    clock_nets["clk"].append(("clock_buffer", "A"))
    clock_nets["buffered_clk"].append(("clock_buffer", "Y"))
    chains = layout["chains"]
    chains[0] = []
    for index in range(2):
        name = f"u_ahb_slave.data[{index}]$_DFF_P_"
        place(name, "SDFHx1_ASAP7_75t_R")
        clock_nets["hclk"].append((name, "CLK"))
        chains[0].append(name)
    for chain in range(1, 16):
        chains[chain] = []
        for index in range(3):
            name = f"u_core.chain{chain}[{index}]$_DFF_P_"
            place(name, "SDFHx1_ASAP7_75t_R")
            net = ("clk", "gated_clk", "buffered_clk")[index]
            clock_nets[net].append((name, "CLK"))
            chains[chain].append(name)
    place("u_sync.stage1$_DFF_P_", "DFFHQNx1_ASAP7_75t_R")
    clock_nets["hclk"].append(("u_sync.stage1$_DFF_P_", "CLK"))
    place("u_sync.stage2$_DFF_P_", "DFFHQNx1_ASAP7_75t_R")
    clock_nets["hclk"].append(("u_sync.stage2$_DFF_P_", "CLK"))

    # Pins
    pins = layout["pins"]

    def pin(name, side, at, layer=None):
        layer = layer or ("M4" if side in ("west", "east") else "M5")
        location = {"south": (at, 42), "north": (at, die[3] - 42), "west": (42, at), "east": (die[2] - 42, at)}
        pins[name] = {"layer": layer, "xy": location[side], "use": "SIGNAL",
                      "direction": "INPUT" if name in ("clk", "hclk") else "OUTPUT"}

    middle = die[2] // 2
    pin("clk", "south", middle)
    pin("rst_n", "south", middle + 500)
    for pair, (west, east) in spans.items():
        step = (east - west - 1000) / 60
        for bit in range(60):
            at = round(west + 500 + step * (bit + 0.5))
            pin(f"blk_data[{60 * pair + bit}]", "south", at)
    pin("blk_valid", "south", spans[7][1] + 1000)
    pin("nbr_valid", "south", spans[7][1] + 3000)
    pin("mode_valid", "south", spans[7][1] + 5000)
    channel = (spans[4][0] + LINE[0], spans[4][1] - LINE[0])
    pin("pix_valid", "north", channel[0] + 1000)
    pin("pix_data[0]", "north", channel[0] + 3000)
    pin("fifo_valid", "east", 20000)
    pin("ahb_hsel", "west", 10000)
    pin("hclk", "west", 12000)
    pin("hresetn", "west", 14000)
    pin("scan_en", "west", 16000)
    pin("test_mode", "west", 18000)
    for supply in ("VDD", "VSS"):
        pins[supply] = {"layer": "M9", "xy": (middle, die[3] // 2), "use": "POWER" if supply == "VDD" else "GROUND",
                        "direction": "INOUT"}
    return layout


def write_case(folder, layout, fill_cell):
    core, die = core_and_die(layout["sites"], layout["rows"])
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.mk"), "w") as out:
        for name, value in layout["settings"].items():
            out.write(f"{name} = {value}\n")

    with open(os.path.join(folder, "chains.tsv"), "w") as out:
        out.write(layout.get("chains_header", "chain\tposition\tinstance") + "\n")
        for chain, flops in sorted(layout["chains"].items()):
            for position, name in enumerate(flops):
                out.write(f"{chain}\t{position}\t{name}\n")
        for line in layout.get("chains_extra", []):
            out.write(line + "\n")

    with open(os.path.join(folder, "synth.v"), "w") as out:
        out.write("module pme(clk);\n  input clk;\n")
        for name, master, *_ in layout["components"]:
            if master.startswith("fakeram"):
                out.write(f"  {master} \\{name}  (\n    .clk(clk));\n")
        for index in range(layout["fill"]):
            out.write(f"  {fill_cell} fill_{index} ();\n")
        out.write("endmodule\n")

    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(os.path.join(folder, "layout.def"), "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pme ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        out.write(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n")
        for row in range(layout["rows"]):
            orient = "FS" if row % 2 else "N"
            out.write(f"ROW ROW_{row} asap7sc7p5t {core[0]} {core[1] + row * SITE[1]} {orient} "
                      f"DO {layout['sites']} BY 1 STEP {SITE[0]} 0 ;\n")
        out.write(f"COMPONENTS {len(layout['components'])} ;\n")
        for name, master, x, y, orient in layout["components"]:
            status = "FIXED" if master.startswith("fakeram") else "PLACED"
            out.write(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(layout['pins'])} ;\n")
        for name, pin in sorted(layout["pins"].items()):
            special = " + SPECIAL" if pin["use"] != "SIGNAL" else ""
            out.write(f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {pin['use']}\n")
            out.write(f"      + PORT\n        + LAYER {pin['layer']} ( -12 -42 ) ( 12 42 )\n")
            out.write(f"        + FIXED ( {pin['xy'][0]} {pin['xy'][1]} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(layout['nets'])} ;\n")
        for name, connections in layout["nets"].items():
            joined = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in connections)
            out.write(f"    - {name} {joined} + USE CLOCK ;\n")
        out.write("END NETS\n")
        if layout["end"]:
            out.write("END DESIGN\n")


def component(layout, name):
    return next(entry for entry in layout["components"] if entry[0] == name)


# Faults, each with the message that the check must give for it
def orientation(layout):
    component(layout, "u_line_store.u_ram_l0_b1_p0.u_macro")[4] = "S"


def pair_order(layout):
    first = [component(layout, f"u_line_store.u_ram_l0_b0_p{buffer}.u_macro") for buffer in (0, 1)]
    second = [component(layout, f"u_line_store.u_ram_l0_b1_p{buffer}.u_macro") for buffer in (0, 1)]
    for one, other in zip(first, second):
        one[2], other[2] = other[2], one[2]


def back_to_back(layout):
    west = component(layout, "u_line_store.u_ram_l0_b2_p0.u_macro")
    east = component(layout, "u_line_store.u_ram_l0_b2_p1.u_macro")
    west[4], east[4] = "N", "FN"


def not_flush(layout):
    component(layout, "u_fifo.u_ram_1.u_macro")[3] -= 1000


def halo(layout):
    macro = component(layout, "u_line_store.u_ram_l1_b0_p0.u_macro")
    layout["components"].append(["intruder", "BUFx2_ASAP7_75t_R", macro[2] + 2000, macro[3] - 1080, "N"])


def pin_side(layout):
    layout["pins"]["fifo_valid"]["xy"] = (42, 30000)


def bus_order(layout):
    pins = layout["pins"]
    pins["blk_data[3]"]["xy"], pins["blk_data[4]"]["xy"] = pins["blk_data[4]"]["xy"], pins["blk_data[3]"]["xy"]


def signal_layer(layout):
    layout["pins"]["ahb_hsel"]["layer"] = "M8"


def supply_layer(layout):
    layout["pins"]["VDD"]["layer"] = "M8"


def utilization(layout):
    layout["fill"] = layout["fill"] * 9 // 10


def outline(layout):
    layout["rows"] = ROWS + 20


def setting(layout):
    layout["settings"]["CORE_UTILIZATION"] = "50"


def routing_setting(layout):
    layout["settings"]["MAX_ROUTING_LAYER"] = "M8"


def chain_domain(layout):
    layout["chains"][0].append(layout["chains"][1].pop())


def chain_sync(layout):
    entry = component(layout, "u_sync.stage1$_DFF_P_")
    entry[1] = "SDFHx1_ASAP7_75t_R"
    layout["chains"][0].append("u_sync.stage1$_DFF_P_")


def chain_balance(layout):
    layout["chains"][2].extend(layout["chains"][3][1:])
    layout["chains"][3] = layout["chains"][3][:1]


def chain_missing(layout):
    del layout["chains"][15]


def chain_unparsed(layout):
    layout["chains_extra"] = ["3\tthree\tu_core.chain3[9]$_DFF_P_"]


def truncated(layout):
    layout["end"] = False


# Spare flops are tied off and on no chain, west of the chained flops. Another flop on no chain
# still fails.
def spare_flop(layout, name="spare_g01_sdfh_1", x=5000):
    core, _ = core_and_die(layout["sites"], layout["rows"])
    layout["components"].append([name, "SDFHx1_ASAP7_75t_R", core[0] + x, core[1], "N"])


def spare_unchained(layout):
    spare_flop(layout)
    spare_flop(layout, "u_core.loose$_DFF_P_", 8000)


def spare_chained(layout):
    spare_flop(layout)
    layout["chains"][5].append("spare_g01_sdfh_1")


def pair_gap(layout):
    for buffer in (0, 1):
        component(layout, f"u_line_store.u_ram_l0_b1_p{buffer}.u_macro")[2] -= 1000
    for bit in range(60, 120):
        x, y = layout["pins"][f"blk_data[{bit}]"]["xy"]
        layout["pins"][f"blk_data[{bit}]"]["xy"] = (x - 1000, y)


CASES = {
    "good": None,
    "orientation": orientation,
    "pair_order": pair_order,
    "back_to_back": back_to_back,
    "not_flush": not_flush,
    "halo": halo,
    "pin_side": pin_side,
    "bus_order": bus_order,
    "signal_layer": signal_layer,
    "supply_layer": supply_layer,
    "utilization": utilization,
    "outline": outline,
    "setting": setting,
    "routing_setting": routing_setting,
    "chain_domain": chain_domain,
    "chain_sync": chain_sync,
    "chain_balance": chain_balance,
    "chain_missing": chain_missing,
    "chain_unparsed": chain_unparsed,
    "truncated": truncated,
    "pair_gap": pair_gap,
    "spare_flop": spare_flop,
    "spare_unchained": spare_unchained,
    "spare_chained": spare_chained,
}

# Outlines that the north row sets: one as wide as the row, one narrower with the macros still
# legal inside it
ROW_CASES = {
    "row_width": ROW_SITES,
    "narrow": ROW_SITES - 50,
}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: floorplan_cases.py OUT LEF...")
    out = sys.argv[1]
    library = read_lefs(sys.argv[2:])
    line = library.macros["fakeram_256x64"]
    fifo = library.macros["fakeram7_64x256"]
    macro_area = 16 * line.width * line.height + 2 * fifo.width * fifo.height
    core_area = SITES * SITE[0] * ROWS * SITE[1] / UNITS ** 2
    fill = library.macros[FILL_CELL]
    fill_area = fill.width * fill.height
    fill_count = round((0.52 * core_area - macro_area) / fill_area)
    base = base_layout(SITES, ROWS, fill_count)
    for name, fault in CASES.items():
        layout = copy.deepcopy(base)
        if fault:
            fault(layout)
        write_case(os.path.join(out, name), layout, FILL_CELL)
    for name, sites in ROW_CASES.items():
        rows = round(sites * SITE[0] / 5 / SITE[1])
        layout = base_layout(sites, rows, round(ROW_CELL_AREA / fill_area))
        write_case(os.path.join(out, name), layout, FILL_CELL)


if __name__ == "__main__":
    main()
