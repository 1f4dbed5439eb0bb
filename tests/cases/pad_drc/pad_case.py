# Write a GDS of one core supply pad, with or without a grid's via array over its own
# TopMetal2 pin (klayout -b -r pad_case.py -rd output=GDS -rd array=0|1)
# The kit's sg13g2_IOPadVdd joins its vdd pins on TopMetal1 and TopMetal2 (7.5 to 72.5 um
# by 141.5 to 156.5 um) with TopVia2 of its own. With array=1, a TopVia2 array of 0.9 um
# cuts at a 1.96 um pitch, as a power grid generator draws one, covers that pin, with
# TopMetal1 and TopMetal2 over it; its cuts overlap the pad's and break TV2.a and TV2.b.
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from kit_cell import layout_with_kit_cell  # noqa: E402

try:
    target = output  # noqa: F821 - given by -rd
    with_array = array == "1"  # noqa: F821
except NameError:
    print("pad_case: FAIL, give output and array")
    sys.exit(1)

layout, top = layout_with_kit_cell("sg13g2_io", "sg13g2_IOPadVdd", "pad_case")

if with_array:
    topmetal1 = layout.layer(126, 0)
    topvia2 = layout.layer(133, 0)
    topmetal2 = layout.layer(134, 0)
    x0, y0, x1, y1 = 7.5, 141.5, 72.5, 156.5
    top.shapes(topmetal1).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(topmetal2).insert(db.DBox(x0, y0, x1, y1))
    columns = int((x1 - x0 - 0.9) / 1.96) + 1
    rows = int((y1 - y0 - 0.9) / 1.96) + 1
    left = x0 + (x1 - x0 - (columns - 1) * 1.96 - 0.9) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * 1.96 - 0.9) / 2
    for column in range(columns):
        for row in range(rows):
            x = round(left + column * 1.96, 3)
            y = round(bottom + row * 1.96, 3)
            top.shapes(topvia2).insert(db.DBox(x, y, x + 0.9, y + 0.9))
layout.write(target)
print(f"pad_case: wrote {target}, array {'over the pin' if with_array else 'none'}")
