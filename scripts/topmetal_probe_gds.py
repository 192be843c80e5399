#!/usr/bin/env python3
"""Writes the two layouts that show the TopMetal2 rules refusing a line
too close to a wide strap and passing it at the rule's spacing.

Each holds a TopMetal2 strap of 8 x 100 um and a line of 3 x 100 um beside
it: 4 um apart in the first layout, under the 5 um that TM2.bR sets beside
a line over 5 um wide over a parallel run over 50 um, and 5 um apart in the
second.

Usage: topmetal_probe_gds.py BAD.gds GOOD.gds
Runs in the Python that has the klayout module ($PYTHON_EXE)."""

import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, spacing):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal_probe")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(kdb.DBox(0.0, 0.0, 100.0, 8.0))
    top.shapes(layer).insert(kdb.DBox(0.0, 8.0 + spacing, 100.0, 11.0 + spacing))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    write(sys.argv[1], 4.0)
    write(sys.argv[2], 5.0)
