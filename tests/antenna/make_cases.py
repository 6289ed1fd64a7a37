#!/usr/bin/env python3
"""Small layouts for the strict antenna check, written at run time from the kit's inverter.

good.gds: the inverter with a short Metal2 stub on its input, well inside every ratio.
bad.gds: the same input taken 3 mm along Metal2, far over the ratio on Metal2 and above.
"""

import os
import sys

import klayout.db as db

CELL_GDS = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL2 = (10, 0)
VIA1 = (19, 0)


def write(out, name, wire_length_dbu):
    source = db.Layout()
    source.read(os.path.expandvars(CELL_GDS))
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(name)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(source.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # A via on the input pin's Metal1 (pin A at 0.48, 1.68 um), its Metal2 landing and the wire
    top.shapes(layout.layer(*VIA1)).insert(db.Box(385, 1585, 575, 1775))
    metal2 = layout.layer(*METAL2)
    top.shapes(metal2).insert(db.Box(330, 1530, 630, 1830))
    top.shapes(metal2).insert(db.Box(330, 1580, 330 + wire_length_dbu, 1780))
    layout.write(os.path.join(out, f"{name}.gds"))


def main():
    out = sys.argv[1]
    write(out, "good", 2000)
    write(out, "bad", 3000000)


if __name__ == "__main__":
    main()
