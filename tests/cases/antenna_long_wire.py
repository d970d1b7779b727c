# ============================================================================
# tests/cases/antenna_long_wire.py
# Kit inverters on long wires, one over the strict limit
# ============================================================================

import os
import sys

import klayout.db as db

# Usage: antenna_long_wire.py OUT.gds
out_path = sys.argv[1]
kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(kit_gds)
top = layout.create_cell("antenna_fault")

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
metal2_text = layout.layer(10, 25)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


def cut(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def place(name, x, y):
    top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(x, y)))


# An inverter whose input A runs along Metal2 from its pin (centre 0.4675,
# 1.685 in the cell), to the right for length um
def inverter_on_wire(y, length, label):
    place("sg13g2_inv_1", 0, y)
    cut(via1, 0.4675, y + 1.685)
    box(metal2, 0.3675, y + 1.585, length, y + 1.785)
    top.shapes(metal2_text).insert(db.DText(label, db.DTrans(1.0, y + 1.685)))


# Planted fault: about 330 times the gate area in Metal1 and Metal2. A diode
# at the far end joins the net only through a Metal3 jumper, which the kit's
# deck takes as protection and the strict copy does not.
FAULT_LENGTH = 400.0
inverter_on_wire(0.0, FAULT_LENGTH, "fault_far")
cut(via2, FAULT_LENGTH - 0.2, 1.685)
box(metal3, FAULT_LENGTH - 0.4, 1.585, FAULT_LENGTH + 4.8, 1.785)
place("sg13g2_antennanp", FAULT_LENGTH + 4.0, 0.0)
cut(via2, FAULT_LENGTH + 4.505, 1.685)
box(metal2, FAULT_LENGTH + 4.3, 1.585, FAULT_LENGTH + 4.7, 1.785)
cut(via1, FAULT_LENGTH + 4.505, 1.685)

# Between the deck's limit of 200 and the 220 that may stand
inverter_on_wire(7.56, 254.0, "margin")

# Well inside the limit
inverter_on_wire(15.12, 20.0, "short")

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(out_path, options)
