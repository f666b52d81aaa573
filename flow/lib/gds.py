"""Stream a routed DEF to GDS with the cells' own layouts.

gds.py DEF LYT OUT CELL_GDS...: the DEF is read with the layer map and LEF/DEF options of the
technology file, the LEFs of LEF_LIST, and each cell that a GDS file holds is replaced by its layout.
Macros without a layout keep the abstract that their LEF gives.
"""
import os
import sys

import klayout.db as db


def main(def_file, lyt_file, out_file, cell_gds):
    tech = db.Technology()
    tech.load(lyt_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology file count from the DEF's folder; name them in full instead.
    config.lef_files = os.environ["LEF_LIST"].split()
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, merge)

    drawn = set()
    for path in cell_gds:
        part = db.Layout()
        part.read(path)
        drawn.update(cell.name for cell in part.each_cell())
    missing = sorted(name for name in abstracts if name not in drawn and not name.startswith("VIA"))
    # cells brought by the GDS files but not placed stay out of the result
    for cell in list(layout.each_cell()):
        if cell.name not in abstracts and cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()
    layout.write(out_file)
    print(f"gds: {len(abstracts) - len(missing)} cells drawn, kept as abstracts: {' '.join(missing) or 'none'}")
    print(f"gds: wrote {out_file}, top cell {top.name}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
