#!/usr/bin/env python3
"""Top cell, outline and layers of a block's GDS, held against its abstract."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

PREFIX = "read_views_gds"


def fail(message, status=1):
    print(f"{PREFIX}: FAIL: {message}")
    sys.exit(status)


def lef_outline(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return name, (0.0 - x, 0.0 - y, float(size.group(1)) - x, float(size.group(2)) - y)


def layer_names(path):
    names = {}
    if not path:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            name = " ".join((properties.findtext("name") or "").split()[3:])
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"KLayout's Python module is missing: {error}", 2)

    macro, outline = lef_outline(arguments.lef)
    names = layer_names(arguments.layers)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells: {', '.join(tops[:5])}")
    top = layout.top_cell()
    box = top.dbbox()
    bounds = (box.left, box.bottom, box.right, box.top)
    print(f"{PREFIX}: top cell {top.name}, {layout.cells()} cells, database unit {layout.dbu:g} um")
    print(f"{PREFIX}: bounding box ({bounds[0]:.3f}, {bounds[1]:.3f}) to ({bounds[2]:.3f}, {bounds[3]:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um")
    print(f"{PREFIX}: abstract {macro} ({outline[0]:.3f}, {outline[1]:.3f}) to ({outline[2]:.3f}, {outline[3]:.3f}) um")

    # Shapes per layer, each cell's own counted once
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), ""), shapes))
    print(f"{PREFIX}: {len(rows)} layers hold shapes (counted once in each cell, not flattened)")
    for layer, datatype, name, shapes in sorted(rows):
        print(f"{PREFIX}:   {layer:>3}/{datatype:<3} {name:<24} {shapes:>10} shapes")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    if empty:
        print(f"{PREFIX}: {len(empty)} cells are empty: {', '.join(empty)}")

    faults = []
    if top.name != macro:
        faults.append(f"the top cell is {top.name}, the abstract's macro {macro}")
    if any(abs(a - b) > arguments.tolerance for a, b in zip(bounds, outline)):
        faults.append("the bounding box is not the abstract's outline")
    if not rows:
        faults.append("no layer holds a shape")
    if faults:
        fail("; ".join(faults))
    print(f"{PREFIX}: PASS: top cell {top.name} fills the abstract's outline exactly")


if __name__ == "__main__":
    main()
