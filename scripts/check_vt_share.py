#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, against the specification's 32%."""

import re
import sys

from design_files import Check, CheckError, read_def, read_netlist

SLVT_MAX_PCT = 32.0
# Every standard cell of the kit ends in its threshold tag: R, L, SL or SRAM.
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps and fill cells are left out of the count, as are macros. Decaps count as fill.
EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def masters(path):
    if path.endswith(".def"):
        design = read_def(path, sections=("COMPONENTS",))
        return [component.master for component in design.components.values()]
    if path.endswith(".v"):
        modules, instances = read_netlist(path)
        return [master for module, master, name in instances if master not in modules]
    raise CheckError(f"{path} is not a netlist (.v) or DEF (.def)")


def main(check):
    if len(sys.argv) != 2:
        raise CheckError("usage: check_vt_share.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    counted = 0
    slvt = 0
    excluded = 0
    macros = 0
    for master in masters(path):
        if MACRO.match(master):
            macros += 1
            continue
        if EXCLUDED.match(master):
            excluded += 1
            continue
        match = CELL.search(master)
        if not match:
            raise CheckError(f"{path}: {master} is neither a kit standard cell nor a known macro")
        counted += 1
        if match.group(1) == "SL":
            slvt += 1
    if counted == 0:
        raise CheckError(f"{path} holds no standard cell")
    share = 100.0 * slvt / counted
    if share > SLVT_MAX_PCT:
        check.violation(f"SLVT is {slvt} of {counted} cells, {share:.1f}%, over {SLVT_MAX_PCT:g}%")
    check.finish(f"SLVT {slvt} of {counted} cells = {share:.1f}% (limit {SLVT_MAX_PCT:g}%), "
                 f"{excluded} taps and fill and {macros} macros not counted")


if __name__ == "__main__":
    Check("check_vt_share").run(main)
