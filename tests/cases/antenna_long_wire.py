# Bad case for the strict antenna check: one sg13g2_inv_1 from the kit's library whose input joins a Metal3
# wire of 60 um2 through Via1 and Via2, with no driver or diode on the net. Against the input's 0.2418 um2 of
# gate, that is a cumulative ratio of about 250 on Metal3, over the limit of 200.
#   klayout -b -r tests/cases/antenna_long_wire.py -rd out=FILE.gds
import os
import klayout.db as db

library = db.Layout()
library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_long_wire")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# INPUT PIN TO METAL3
box(19, 0.37, 1.59, 0.56, 1.78)
box(10, 0.31, 1.52, 0.625, 1.85)
box(29, 0.37, 1.59, 0.56, 1.78)
box(30, 0.31, 1.585, 300.31, 1.785)

layout.write(out)
