#!/usr/bin/env python3
"""Writes the floorplan check's test layouts of the wide-word derivative: one that meets every
target and one case for each fault, into OUT/<case>/ as floorplan_cases.py does (never committed).

The die and the six macro places are those of the derivative's first placed layout (3_place.def,
release 1.1's die with four fakeram7_256x256 and the FIFO pair). Pins, flops and chains are the
release 1.1 test layout's.
"""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_cases as banked  # noqa: E402

SITES = 8473
ROWS = 339
UTILIZATION = 0.52
MACROS = [
    ("u_line_store.u_ram_l0_p0.u_macro", "fakeram7_256x256", 34938, 8592, "FN"),
    ("u_line_store.u_ram_l0_p1.u_macro", "fakeram7_256x256", 104328, 8592, "N"),
    ("u_line_store.u_ram_l1_p0.u_macro", "fakeram7_256x256", 139590, 8592, "FN"),
    ("u_line_store.u_ram_l1_p1.u_macro", "fakeram7_256x256", 208926, 8592, "N"),
    ("u_fifo.u_ram_0.u_macro", "fakeram7_64x256", 362016, 45792, "FN"),
    ("u_fifo.u_ram_1.u_macro", "fakeram7_64x256", 425358, 45792, "N"),
]


def base_layout(fill_count):
    layout = banked.base_layout(SITES, ROWS, fill_count)
    layout["components"] = [list(entry) for entry in MACROS] + \
        [entry for entry in layout["components"] if not entry[1].startswith("fakeram")]
    return layout


# Faults
def line_flipped(layout):
    banked.component(layout, "u_line_store.u_ram_l1_p1.u_macro")[4] = "FN"


def line_moved(layout):
    banked.component(layout, "u_line_store.u_ram_l0_p1.u_macro")[3] -= 5000


def line_swapped(layout):
    west = banked.component(layout, "u_line_store.u_ram_l0_p0.u_macro")
    east = banked.component(layout, "u_line_store.u_ram_l0_p1.u_macro")
    west[2], east[2] = east[2], west[2]


# A buffer in the strip's top row, which lies in the halo under the line macros
def halo(layout):
    macro = banked.component(layout, "u_line_store.u_ram_l1_p1.u_macro")
    layout["components"].append(["intruder", "BUFx2_ASAP7_75t_R", macro[2] + 10000, banked.MARGIN + 22 * banked.SITE[1],
                                 "N"])


CASES = {
    "good": None,
    "line_flipped": line_flipped,
    "line_moved": line_moved,
    "line_swapped": line_swapped,
    "halo": halo,
}

# Starting utilization over the bound for a given die
FULL_UTILIZATION = 0.57


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: wide_floorplan_cases.py OUT LEF...")
    out = sys.argv[1]
    library = banked.read_lefs(sys.argv[2:])
    macro_area = sum(library.macros[master].width * library.macros[master].height for _, master, *_ in MACROS)
    core_area = SITES * banked.SITE[0] * ROWS * banked.SITE[1] / banked.UNITS ** 2
    fill = library.macros[banked.FILL_CELL]
    fill_area = fill.width * fill.height
    base = base_layout(round((UTILIZATION * core_area - macro_area) / fill_area))
    for name, fault in CASES.items():
        layout = copy.deepcopy(base)
        if fault:
            fault(layout)
        banked.write_case(os.path.join(out, name), layout, banked.FILL_CELL)
    layout = base_layout(round((FULL_UTILIZATION * core_area - macro_area) / fill_area))
    banked.write_case(os.path.join(out, "utilization"), layout, banked.FILL_CELL)


if __name__ == "__main__":
    main()
