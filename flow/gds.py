import os
import re
import sys

import klayout.db as db


def files(name):
    return os.environ.get(name, "").split()


def main():
    design = os.environ["DESIGN"]
    source_def = sys.argv[1]
    target = sys.argv[2]

    # DEF WITH ITS LEF VIEWS
    # The platform's technology gives the layer map. Its LEF paths are relative and would be taken from
    # the DEF's folder, so the views are named here in full.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                       files("TECH_LEF") + files("SC_LEF") + files("MACRO_LEF")]
    layout = db.Layout()
    layout.read(source_def, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: {source_def} holds no cell {design}")

    # CELL LAYOUTS
    # Each cell that a LEF file defines is emptied and takes its layout from the GDS files: hardened blocks first,
    # then the kit's cells. A cell that already has its layout keeps it, so the cells inside a block
    # come in once.
    masters = set()
    for path in files("SC_LEF") + files("MACRO_LEF"):
        with open(path) as lef:
            masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in files("BLOCK_GDS") + files("KIT_GDS"):
        if not os.path.exists(path):
            sys.exit(f"gds: {path} is missing")
        layout.read(path, merge)

    # Macros of the kit without a layout stay empty, as black boxes; any other empty cell is a fault.
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty, a black box")
        else:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # WRITE
    # The top cell and what it calls, without the unused cells of the libraries, and with no time stamps
    # so that the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(target, save)
    print(f"gds: wrote {target} with {len(list(top.called_cells()))} cells under {design}")


main()
