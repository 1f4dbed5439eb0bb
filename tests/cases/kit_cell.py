# A new layout holding one cell of the kit's GDS, placed at the origin of a top cell
import os

import klayout.db as db


def layout_with_kit_cell(library_name, cell_name, top_name):
    """Return (layout, top cell) with the kit's cell copied from libs.ref/LIBRARY/gds."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", library_name, "gds", library_name + ".gds")
    library = db.Layout()
    library.read(kit)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(top_name)
    cell = layout.create_cell(cell_name)
    cell.copy_tree(library.cell(cell_name))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return layout, top
