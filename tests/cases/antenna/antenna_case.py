# Write a GDS of one gate under a Metal2 plate (klayout -b -r antenna_case.py -rd output=GDS -rd side=UM)
# An sg13g2_inv_1 from the kit's GDS, its input A joined through one Via1 to a square
# Metal2 plate, with no diode or driver on the net. Over the inverter's 0.2418 um2 of
# gate, a side of 60 um gives a ratio of about 15,000 (the strict antenna check must
# fail), 7.1 um about 209 (over the limit of 200, under the 220 that may stand) and
# 2 um about 17 (clean).
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from kit_cell import layout_with_kit_cell  # noqa: E402

try:
    target = output  # noqa: F821 - given by -rd
    plate = float(side)  # noqa: F821
except NameError:
    print("antenna_case: FAIL, give output and side")
    sys.exit(1)

layout, top = layout_with_kit_cell("sg13g2_stdcell", "sg13g2_inv_1", "antenna_case")

metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
# The via sits on the inverter's A pin (Metal1, 0.31 to 0.625 by 1.52 to 1.85 um)
top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(db.DBox(0.64 - plate, 1.50, 0.64, 1.50 + plate))
layout.write(target)
print(f"antenna_case: wrote {target}, plate {plate} um")
