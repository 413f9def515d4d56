"""Writes a one-gate GDS whose gate sees 300 um of Metal1 and no diode."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_gate")


def box(layer, left, bottom, right, top):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, top))


# Activ, GatPoly, Cont, Metal1
box(1, 0.0, 0.0, 1.0, 0.5)
box(5, 0.435, -0.2, 0.565, 1.2)
box(5, 0.35, 0.8, 0.65, 1.2)
box(6, 0.41, 0.91, 0.57, 1.07)
box(8, 0.35, 0.85, 300.0, 1.13)
layout.write(sys.argv[1])
