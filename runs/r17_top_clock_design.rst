==================================================
r17: top with a designed clock and long-net repeaters
==================================================

The top was built again from its placement against the slice views of run
r16, with four changes from the review of the routed levels: a designed
distribution for clk_core, clk_bx and clk_axi (C1), repeaters every 600 um
on the nets at the slice pins ahead of the antenna cells (C4), shared tie
cells and a south channel rounded down to 39.90 um (C6), and repair rounds
that read a snapshot of ``flow/`` and leave no stranded diode (C7). The
slice views were written by the new model script (C2). Commands, on 8
threads::

    make top-finish          # placement kept; tree to GDS in about 30 minutes
    make top-eco             # a repair round and two hold rounds, about 45 minutes
    signoff run signoff/trb_top.toml -D build=build -D slice=build/trb_slice/views --record

A first run of the same placement with the stock tree reached global route
with clk_core hold at -0.642 ns (slow) and clk_bx hold at -0.122 ns on 324
endpoints (fast), and was stopped for the designed tree.

Clock distribution
==================

Each clock runs from its port along the channels to a hub in the column and
down the south channel to a root between slice 0 and slice 3, with a
``sg13g2_buf_16`` every 600 um and a branch of equal length to each slice's
clock pin. The column's own trees leave the trunk at the root, so the
column and the slices share the trunk. A delay line matches the column's
mean arrival to the slices' (pin arrival plus the mean insertion in
``trb_slice_clocks.txt``). ``make top-clocks`` reports (tree stage, slow):

.. list-table:: Clocks at the tree stage, slow corner
   :header-rows: 1

   * - Figure
     - r15 placement, stock tree
     - r17
   * - clk_core, top registers (min / mean / max, ns)
     - 4.834 / 5.130 / 5.369
     - 4.964 / 5.066 / 5.250
   * - clk_core, slice pins plus insertion
     - 5.096 to 5.128
     - 5.078 to 5.096
   * - clk_core skew over all registers
     - 0.535 ns
     - 0.383 ns (fast 0.403)
   * - clk_core clock-pin slew
     - 1.391 ns, 5 pins over 150 ps
     - 0.116 ns, none over
   * - clk_bx skew over all registers
     - 0.578 ns
     - 0.537 ns
   * - Hold buffers at the tree / at global route
     - 296 / 362 (r15 flow)
     - 223 / 2

The clk_core skew target of 0.35 ns is missed by 33 ps at the tree stage,
and clk_bx's by 0.19 ns: the column's spread does not fit under the slice's
own range. The SRAM clock pins are clocked 0.69 to 0.78 ns ahead of the
registers by design, for the macros' data-input hold.

Global route and repair
=======================

At global route every clock met setup and hold at both corners (clk_core
setup +0.021 ns, hold +0.241 ns slow and +0.074 ns fast). The routed
database read -1.629 ns setup on its extraction; the repair round took it
to +0.334 ns, and the two hold rounds, the second against r16's final
slice views, left hold at +0.035 ns on the extraction.

.. list-table:: Routed top by class (``make cell-classes``, after the second round)
   :header-rows: 1

   * - Class
     - r15
     - r17
   * - Hold cells
     - 3,381
     - 275
   * - Ties
     - 3,819
     - 1,329
   * - Clock tree
     - 1,429
     - 1,413
   * - Cells (fill aside)
     - 24,122
     - 18,284
   * - Utilization, all rows
     - 38.4%
     - 31.7%

The first repair round removed the top's planned antenna cells beside the
slice pins, because the stranded-diode removal measured to the slices'
origins. That round was stopped, the script fixed to measure to the pins and
to keep ``antenna_slice_*`` cells, and the rounds were run again.

Sign-off
========

Verdict: ``SIGNOFF FAIL`` (about 21 minutes, 8 threads). 27 checks passed,
drc (the slice as a black box after its own pass), lvs, gatesim, clocks and
goals among them. Open: slack and electrical. Failed: levels, only on its
pending row, which nothing failed under any more since the slice is signed
off (r16); the row is removed.

.. list-table:: Sign-off before and after (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - Setup (func, mbist)
     - -0.785 ns, 48 endpoints
     - +0.334 ns
   * - Hold, worst over corners
     - +0.007 ns
     - -0.005 ns at fast, 1 endpoint
   * - Pins over slew
     - 12 (antenna cells at slice inputs, 3.61 ns)
     - 3 (SRAM A_DIN, 0.639 ns against 0.595)
   * - Clock-pin slew (typical)
     - 697.4 ps, 9 pins
     - within 150 ps
   * - gatesim
     - fails from the second random start
     - passes
   * - Power-virus power / IR drop
     - 112.80 mW / 0.2185%
     - 98.91 mW / 0.149% (1.78 mV)
   * - BIST run power / IR drop
     - 81.25 mW / 0.161%
     - 80.89 mW / 0.138%
   * - Cell area
     - 412,631 um2
     - 346,619 um2

The hold miss runs from the top input ``bx_obj[412]`` to slice 3's
``bx_obj[28]``, the third hold round having read it as met at +0.035 ns on
the repair's extraction. The three slew misses are on long write-data nets
round the column's SRAMs, which the long-net repeaters do not cover (they
serve nets at the slice pins).

Own checks on the final netlists (run by their make targets):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make top-scan-sim``
     - 35 chains shift; the swapped copy fails 2 of 35
   * - ``make four-state``
     - passes; the copy without a reset fails (300 unknown samples)
   * - ``make flat-timing`` (nominal extraction)
     - fails: clk_bx hold -0.017 ns at fast on one endpoint into a slice's
       ``bx_*`` pins, in func, shift and mbist; setup passes everywhere
       (clk_core +0.653 ns slow, slice ``acc_*`` +0.679 ns)
   * - ``make boundary-compare``
     - passes in every mode and corner, at most 27 ps apart
   * - ``make cell-classes channel-widths``
     - pass; channels 39.84 and 39.90 um

Not run in this record: ``make top-views`` (the hand-off Liberty of the top)
and ``make signoff`` as one command.
