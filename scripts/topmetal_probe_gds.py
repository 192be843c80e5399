#!/usr/bin/env python3
"""Writes the layouts that show the TopMetal2 rules refusing a line too
close to a wide strap and passing it at the rule's spacing.

BAD and GOOD (top cell topmetal_probe) each hold a TopMetal2 strap of
8 x 100 um and a line of 3 x 100 um beside it: 4 um apart in BAD, under the
5 um that TM2.bR sets beside a line over 5 um wide over a parallel run over
50 um, and 5 um apart in GOOD. PAIR_BAD and PAIR_GOOD (top cell
topmetal_pair_probe) hold two such straps, as the top's supply grid pairs
them, 4 and 5 um apart.

Usage: topmetal_probe_gds.py BAD.gds GOOD.gds [PAIR_BAD.gds PAIR_GOOD.gds]
Runs in the Python that has the klayout module ($PYTHON_EXE)."""

import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, cell, spacing, width):
    """A strap 8 um wide and, SPACING above it, a line WIDTH wide."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(cell)
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(kdb.DBox(0.0, 0.0, 100.0, 8.0))
    top.shapes(layer).insert(kdb.DBox(0.0, 8.0 + spacing, 100.0, 8.0 + spacing + width))
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    write(sys.argv[1], "topmetal_probe", 4.0, 3.0)
    write(sys.argv[2], "topmetal_probe", 5.0, 3.0)
    if len(sys.argv) == 5:
        write(sys.argv[3], "topmetal_pair_probe", 4.0, 8.0)
        write(sys.argv[4], "topmetal_pair_probe", 5.0, 8.0)
