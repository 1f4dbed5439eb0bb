# Cut the pad ring out of a chip GDS (klayout -b -r pad_windows.py -rd input=GDS -rd output=GDS
#   -rd inner=UM -rd outer=UM)
# Writes one top cell, pad_windows, that holds four clipped bands, one along each die
# edge, from `outer` to `inner` um inside the edge. The bands overlap at the corners.
import re
import sys

import klayout.db as db

try:
    source = input  # noqa: F821 - given by -rd
    target = output  # noqa: F821
    band_inner = float(inner)  # noqa: F821
    band_outer = float(outer)  # noqa: F821
except NameError as missing:
    print(f"pad_windows: FAIL, {missing}")
    sys.exit(1)

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"pad_windows: FAIL, {source} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
die = top.bbox()
dbu = layout.dbu
width = die.width() * dbu
height = die.height() * dbu
print(f"pad_windows: {source}, top cell {top.name}, die {width:.2f} x {height:.2f} um")
if band_inner <= band_outer or band_inner >= min(width, height) / 2:
    print(f"pad_windows: FAIL, band {band_outer} to {band_inner} um does not fit the die")
    sys.exit(1)

x0, y0, x1, y1 = die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu
boxes = {
    "west": db.DBox(x0 + band_outer, y0, x0 + band_inner, y1),
    "east": db.DBox(x1 - band_inner, y0, x1 - band_outer, y1),
    "south": db.DBox(x0, y0 + band_outer, x1, y0 + band_inner),
    "north": db.DBox(x0, y1 - band_inner, x1, y1 - band_outer),
}
# Each band is a clipped copy of the top cell, NAME$N, at the top's origin. A cell
# that the cut crosses becomes a clipped copy of its own, NAME$N too. Where such a
# copy stands in its band untransformed (the seal ring, for one), its coordinates
# are the die's, and the markers at a cut line in it can be told; the script lists
# those cells.
windows = layout.create_cell("pad_windows")
clipped_name = re.compile(r"\$\d+$")
die_cells = {"pad_windows"}
for side, box in boxes.items():
    clipped = layout.clip(top.cell_index(), box.to_itype(dbu))
    band = layout.cell(clipped)
    die_cells.add(band.name)
    placements = {}
    for instance in band.each_inst():
        if clipped_name.search(instance.cell.name):
            placements.setdefault(instance.cell.name, set()).add(instance.cplx_trans.is_unity())
    for name, unity in placements.items():
        if unity == {True}:
            die_cells.add(name)
    windows.insert(db.CellInstArray(clipped, db.Trans()))
    print(f"pad_windows: {side} band {box}, cell {band.name}")
print(f"pad_windows: cells in die coordinates: {' '.join(sorted(die_cells))}")

options = db.SaveLayoutOptions()
options.select_cell(windows.cell_index())
layout.write(target, options)
print(f"pad_windows: wrote {target}")
