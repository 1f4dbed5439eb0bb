# Print a GDS's one top cell (klayout -b -r top_cell.py -rd input=GDS)
import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)  # noqa: F821 - given by -rd
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{input} has {len(tops)} top cells")  # noqa: F821
print(tops[0].name)
