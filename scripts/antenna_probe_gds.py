#!/usr/bin/env python3
"""Writes the three layouts that show the strict antenna check refusing a
gate without a diode and one whose diode joins it only above the metal
that breaks the rule, and passing it once the diode joins it on Metal1.

Each holds one transistor gate (GatPoly over Activ, 0.13 x 2.0 um) whose
poly is contacted outside the active area and carried up through Metal1,
Via1, Metal2 and Via2 to a Metal3 plate of 100 x 1 um: about 385 times the
gate area on Metal3, above the kit's limit of 200. The late layout adds an
n+ active diode of 2 x 2 um whose own stack reaches a Metal3 pad apart from
the plate and joins it through Metal4 only; the kit's own deck counts that
diode for the whole net. The good layout joins the same diode to the gate's
Metal1.

Usage: antenna_probe_gds.py BAD.gds LATE.gds GOOD.gds
Runs in the Python that has the klayout module ($PYTHON_EXE)."""

import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def write(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")

    def box(name, x1, y1, x2, y2):
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))

    # Transistor: active 1.0 x 2.0, poly 0.13 wide across it, landing pad
    # on field oxide above the active area
    box("Activ", 0.0, 0.0, 1.0, 2.0)
    box("GatPoly", 0.435, -0.18, 0.565, 2.18)
    box("GatPoly", 0.35, 2.18, 0.65, 2.6)
    box("Cont", 0.41, 2.3, 0.57, 2.46)
    box("Metal1", 0.3, 2.2, 0.7, 2.56)
    box("Via1", 0.41, 2.3, 0.60, 2.49)
    box("Metal2", 0.3, 2.2, 3.0, 2.6)
    box("Via2", 2.6, 2.3, 2.79, 2.49)
    box("Metal3", 2.5, 2.0, 102.5, 3.0)
    if diode:
        # n+ active of 2 x 2 um with one contact
        box("Activ", 4.0, 4.0, 6.0, 6.0)
        box("Cont", 4.92, 4.92, 5.08, 5.08)
    if diode == "metal1":
        box("Metal1", 0.3, 2.2, 0.7, 5.2)
        box("Metal1", 0.3, 4.8, 5.2, 5.2)
    elif diode == "metal4":
        # The diode's stack up to a Metal3 pad, and Metal4 down onto the plate
        box("Metal1", 4.7, 4.7, 5.3, 5.3)
        box("Via1", 4.9, 4.9, 5.09, 5.09)
        box("Metal2", 4.7, 4.7, 5.3, 5.3)
        box("Via2", 4.9, 4.9, 5.09, 5.09)
        box("Metal3", 4.7, 4.7, 5.3, 5.3)
        box("Via3", 4.9, 4.9, 5.09, 5.09)
        box("Metal4", 4.7, 2.2, 5.3, 5.3)
        box("Via3", 4.9, 2.4, 5.09, 2.59)
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    write(sys.argv[1], diode=None)
    write(sys.argv[2], diode="metal4")
    write(sys.argv[3], diode="metal1")
