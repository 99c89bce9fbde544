"""GDS of the routed block: the DEF's wiring with the kit's cell layouts merged in."""

import os
import re
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


def main():
    design = setting("DESIGN")
    def_file = setting("GDS_DEF")
    out_file = setting("GDS_OUT")
    technology = setting("KLAYOUT_TECH")
    lefs = setting("TECH_LEF").split() + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()
    cell_gds = setting("CELL_GDS").split()
    allow_empty = re.compile(setting("GDS_ALLOW_EMPTY"))
    for path in [def_file, technology, *lefs, *cell_gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # The technology file names its LEF relative to the DEF's folder, so the LEFs are given
    # here by absolute path. With a wrong path the reader only warns, and the vias are lost.
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.paths_relative_to_cwd = True
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {design}")

    # The reader draws each cell from its LEF. Those drawings are cleared and the kit's layouts
    # read over them; the vias that the reader made stay.
    masters = set()
    for path in lefs:
        with open(path) as lef:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    vias = 0
    for cell in list(layout.each_cell()):
        if cell.name in masters:
            cell.clear()
        elif cell.cell_index() != top.cell_index():
            vias += 1
    for path in cell_gds:
        layout.read(path)

    # Library cells that the block doesn't use go
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow_empty.fullmatch(cell.name)
    )
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    if not vias:
        sys.exit("gds: the DEF gave no vias")

    layout.write(out_file)
    print(f"gds: wrote {out_file}, {layout.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
