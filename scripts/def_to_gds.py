# GDS of a routed DEF with the cells' layouts merged in:
#   klayout -zz -r scripts/def_to_gds.py -rd def=IN.def -rd gds=OUT.gds -rd tech=KIT.lyt
#     -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." [-rd blocks="BLOCK.gds ..."]
#     -rd empty=REGEXP
# Cells that no GDS draws stay black boxes, and only those that match `empty` may.

import re
import sys

import pya


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs.split()
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{def_file} gave no top cell")

    # cell layouts by name; the libraries' unused cells go again
    for path in cells.split():
        layout.read(path)

    # A hardened block's GDS holds the kit's cells too. Only the cells that are still
    # empty take its layout, so the kit's cells are not drawn twice.
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in blocks.split():
        layout.read(path, skip)
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            cell.prune_cell()

    allowed = re.compile(empty) if empty else None
    blank = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
            if allowed is None or not allowed.fullmatch(cell.name):
                blank.append(cell.name)
            else:
                print(f"def_to_gds: {cell.name} has no layout and stays a black box")
    if blank:
        fail("no layout for " + ", ".join(sorted(blank)))

    layout.write(gds_file)
    print(f"def_to_gds: {gds_file} with {len(used)} cells")


def_file = globals().get("def")
gds_file = globals().get("gds")
tech_file = globals().get("tech")
lefs = globals().get("lefs", "")
cells = globals().get("cells", "")
blocks = globals().get("blocks", "")
empty = globals().get("empty", "")
if not (def_file and gds_file and tech_file):
    fail("def, gds and tech are needed")
main()
