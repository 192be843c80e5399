=====================================================================
r38 to r40: the top's clock distribution rebuilt on release 1.2's top
=====================================================================

The distribution of inverting trunks that had been tried once on release
1.1's top (run record r35, section on T5) was merged onto the flow of
release 1.2 and built three times from run r37's placed top and slice
views. Each run took r37's ``trb_top`` folder up to placement and ran the
tree, global and detailed routing, the two routed rounds and the clock
report on the last round's database, on 8 threads::

    make top-clocks top-grt top-eco top_SLICE_DEP= SLICE_VIEWS=<r37 build>/trb_slice/views
    make top-clocks-routed TOP_CLOCKS_VARIANT=eco2 top_SLICE_DEP= SLICE_VIEWS=<r37 build>/trb_slice/views

Each run took about 45 minutes. Run r38 was made from commit 86c4b0a, run
r39 from a58ed3d and run r40 from 40ca569, which differs from a58ed3d only
in two settings of ``flow/trb_top/config.mk``. Run r40 was then signed off
with ``--record`` and its figures went into ``runs/signoff.csv``; release
1.3 (run r41) rebuilt it from a clean checkout.

Figures are from the clock report of the top (``flow/trb_top/clocks.tcl``)
on each stage's parasitics, the routed database read with its own
extraction at sign-off's capacitance at slow and at fast. Spread is over
every flip-flop of the clock, the slices' included, the slices' flip-flops
at their pin's arrival plus the insertion of the slice's views. r37 was
read by the same report on its own last round.

Cause
=====

Release 1.2's top keeps release 1.1's trunk of ``sg13g2_buf_16`` on the
lower layers, and reaches the slices' clock pins 2.47 ns after the port at
slow. The rebuilt slices (design review T4) insert 1.29 ns where release
1.1's inserted 2.12 ns, and the column, balanced against them through a
path of delay cells, lies 0.3 ns after them. ``clk_axi`` takes a path of
its own and reaches its registers 0.235 ns before ``clk_core``.

The rebuilt distribution puts each trunk on ``sg13g2_inv_16`` every
700 um on Metal5 and TopMetal1, with matched branches to the four slices, a
return path to the column as long as a slice's path, and ``clk_axi`` on
``clk_core``'s column path. Run r38 met the trunk, insertion and
``clk_axi`` targets once routed, but the column's register range moved
0.38 ns after the slices' between the tree stage and the routed database.
Its latest registers, the derandomizer's pointers, hung on an inner net of
the register tree that held 0.369 pF once routed::

     5    0.369    0.271    0.225    2.830 ^ clkbuf_5_5__f_clk_core_column_regs/X (sg13g2_buf_8)
     7    0.041    0.071    0.504    3.334 ^ clkbuf_leaf_137_clk_core_column_regs/X (sg13g2_buf_8)

The domain pads of the column step by up to 0.3 ns (``sg13g2_dlygate4sd2_1``
to ``sd3_1``), so the first round's trim left the domains 0.288 ns apart,
and the SRAM branch of ``clk_core`` 0.168 ns from its designed offset.
``clk_bx``'s eleven one-register domains were aligned with each other and
not with the unpadded register tree, and came 0.25 ns after it.

Fix
===

Run r39 added four changes to r38:

- Before the trims, each column clock buffer whose extracted output
  reaches a load slower than 0.15 ns at slow takes the next stronger cell
  (20 buffers in the first round, none in the second).
- Padded domains aim no earlier than the mean of the registers below no
  pad.
- Each SRAM branch is padded by two cells in series, so that the trim steps
  by 0.05 ns or less.
- Both routed rounds trim, and the column is laid early of the slices by
  ``TOP_COLUMN_LEAD`` (``clk_core`` 0.30 ns, ``clk_bx`` 0.05 ns) with
  ``TOP_COLUMN_LINE`` of delay cells (0.50 and 0.30 ns) for the trims.

With the buffers upsized, r39's routed column came 0.22 ns early instead
of 0.38 ns late. Run r40 sets the lead to 0.08 ns (``clk_core``) and 0
(``clk_bx``), and the line to 0.25 ns on both. Its first round read the
column 0.011 ns from the slices and the SRAM pins 0.003 ns from their
offsets at slow::

    eco: 20 clock buffers upsized
    eco: clk_core domains' means 0.203 ns apart at slow, 0.212 before the pads' trim
    eco: clk_core column range -0.011 ns from the slices' at slow
    eco: clk_bx column range +0.008 ns from the slices' at slow
    eco: clk_axi mean -0.003 ns from clk_core's at slow
    eco: clk_core SRAM pins -0.003 ns from their designed offsets at slow

In none of the runs did the split leave a delay cell on ``clk_core``'s
column path, so the routed trims moved the column by its pads alone.

Results
=======

The table gives slow / fast in ns on the routed database after the second
round. The targets are those of design review T5.

.. list-table:: Top clocks, routed, last round
   :header-rows: 1

   * - Figure
     - Target
     - r37
     - r38
     - r39
     - r40
   * - Trunk, port to farthest slice pin, slow
     - 2.00
     - 2.473
     - 1.337
     - 1.295
     - 1.386
   * - ``clk_core`` spread
     - 0.35
     - 0.916 / 0.411
     - 0.821 / 0.336
     - 0.590 / 0.390
     - 0.463 / 0.324
   * - ``clk_bx`` spread
     - 0.35
     - 0.303 / 0.158
     - 0.390 / 0.143
     - 0.362 / 0.281
     - 0.296 / 0.199
   * - ``clk_axi`` spread
     - 0.35
     - 0.027 / 0.022
     - 0.034 / 0.022
     - 0.036 / 0.022
     - 0.037 / 0.022
   * - ``clk_core`` mean at the top's flip-flops, slow
     - 3.60
     - 3.982
     - 2.843
     - 2.300
     - 2.507
   * - ``clk_axi`` less ``clk_core``, mean
     - ±0.10
     - -0.235 / -0.117
     - +0.025 / +0.008
     - +0.087 / +0.024
     - -0.007 / -0.013
   * - ``clk_core`` SRAM pins from designed offset
     - ±0.10
     - -0.077 / -0.059
     - -0.168 / -0.099
     - -0.044 / -0.062
     - -0.045 / -0.062
   * - ``clk_bx`` SRAM pins from designed offset
     - ±0.10
     - +0.058 / +0.020
     - +0.037 / -0.002
     - -0.090 / -0.060
     - -0.096 / -0.062
   * - ``func`` setup, slow
     - +0.40
     - +0.437
     - +0.414
     - +0.368
     - +0.596
   * - hold, fast
     - 0
     - +0.062
     - +0.019
     - +0.031
     - +0.063

The r37 timing figures are sign-off's, those of r38 to r40 the report's on
the same extraction. Sign-off read r40 at +0.627 ns and +0.063 ns.

The slices' own flip-flops set a floor under the ``clk_core`` spread. A
slice spreads 0.374 ns over its flip-flops at slow (design review T4), and
the four slice pins differ by 0.078 ns in run r40, so the slices alone
span 0.434 ns and the top's column lies inside their range::

    clock     corner    top     min    mean     max    slices    mean     max       all     max  spread
    clk_core  slow    2501   2.346   2.507   2.758     2.375   2.578   2.809     2.346   2.809   0.463
    clk_bx    slow     437   2.346   2.389   2.589     2.322   2.466   2.617     2.322   2.617   0.296

In r39, ``clk_bx`` reached slices 0 and 1 0.13 to 0.16 ns after slices 2
and 3 (0.05 ns in r38), which widened the slices' range to 0.362 ns by
itself.

The worst ``func`` setup path of r39 (+0.368 ns) runs inside one leaf of
the column's register tree, from ``u_derandomizer.write_turn`` to
``u_derandomizer.event_rule``, with both clocks at 2.289 ns. Its data path
is 1.6 ns longer than in r37 with the same placement: an
``sg13g2_inv_4`` drives 0.387 pF (0.090 pF in r37) through a detour of its
route. Run r40 does not show it.

Sign-off of run r40
===================

``signoff run signoff/trb_top.toml --record`` and, after ``make
top-eco-ir`` on its drop maps, ``signoff run signoff/trb_top_eco.toml
--record`` both gave ``SIGNOFF PASS`` (30 checks each, the kit's extra DRC
rules included). The slice's reports were release 1.2's (run r37), whose
GDS the top reads. Flat timing, the boundary comparison, the cell classes
and the channel widths passed on the same databases.

.. list-table:: The top's sign-off figures, r37 and r40
   :header-rows: 1

   * - Figure
     - r37
     - r40
   * - ``func`` setup, slow
     - +0.437 ns
     - +0.627 ns
   * - hold, fast
     - +0.062 ns
     - +0.063 ns
   * - Power under the power virus
     - 107.79 mW
     - 106.92 mW
   * - Clock power
     - 7.13 mW
     - 6.32 mW
   * - Worst drop, routed
     - 6.08 mV
     - 5.45 mV
   * - Worst drop, IR ECO
     - 4.29 mV
     - 3.72 mV
   * - Standard-cell area
     - 359,219 um2
     - 355,216 um2

What limits the figures
=======================

- With a slice's own ``clk_core`` spread of 0.374 ns (T4), no distribution
  of the top brings the spread over every flip-flop under 0.35 ns.
- The column's register tree is estimated faster before routing than it
  extracts, by about 0.38 ns with release 1.2's buffers and about 0.08 ns
  once the slow inner nets are upsized. The lead that stands for this is a
  figure measured on these runs, not derived.
- Routing moves the branches of ``clk_bx`` by up to 0.16 ns against each
  other, which the tree stage does not see.
- The first round's upsizing leaves ``clkbuf_1_0_0_clk_core_column``
  (``sg13g2_buf_16``) with nine loads against the Liberty default fan-out
  of 8. The flow's routed report lists it; sign-off's electrical check
  passed.

What was not run
================

Runs r38 and r39 were not signed off. None of the three runs rebuilt the
slices, and every figure reads run r37's slice views. The views, hand-off,
IR maps and BIST of run r40 were left to the release run.
