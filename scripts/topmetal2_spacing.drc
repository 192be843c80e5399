# -----------------------------------------------------------------------------
# topmetal2_spacing.drc    the kit's TM2.bR rule, as the project checks it
# -----------------------------------------------------------------------------
# TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, over a
# parallel run of more than 50.0 um, is at least 5.0 um. The kit's deck
# derives the wide lines from TopMetal2 itself and, with KLayout's default
# shielding, the wide line hides its own edge: two 8 um straps 4 um apart
# give it no marker (make kit-rules-refuses shows this deck refusing them).
# Here the check looks through other shapes (transparent), so each edge of
# TopMetal2 is measured against every wide line's edge that faces it.
#
# Run by make topmetal-rules:
#   klayout -b -r scripts/topmetal2_spacing.drc -rd input=GDS -rd topcell=CELL
#           -rd report=REPORT.lyrdb [-rd threads=N]
# and judged by scripts/kit_rules.py tm2.

source($input, $topcell)
report("TopMetal2 spacing beside wide lines (TM2.bR)", $report)
threads(($threads || 4).to_i)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection, projection_limits(50.001.um, nil), transparent)
  .output("TM2.bR", "TM2.bR: Min. space beside a TopMetal2 line wider than 5.0 um, " +
          "over a parallel run of more than 50.0 um = 5.0 um")
