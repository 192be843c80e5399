======================================================================
r36: the top's routed rounds with buffers at the memory pins, recorded
======================================================================

Run r35's top failed sign-off's electrical check on 13 SRAM input pins
(up to 0.663 ns of slew against the kit's 0.5952 ns at slow) and one
register output (301.5 fF against 300 fF). Run r36 repeated the top's two
routed rounds from r35's routed base, in r35's build (the slice of run r30,
commit 7f12f9d's top), with commits 06c6c31 and 088d2d6, and then wrote
the top's and the top ECO's sign-off figures to ``runs/signoff.csv``
(commit 5428cd0, from which the release run r37 reproduced them). The
base, the slice and everything before the rounds are r35's, unchanged.

Cause
=====

Every failing address pin hung on one ``sg13g2_buf_4`` of the placement's
fan-out repair at y = 558 to 588 um, which drove both algorithm-buffer
macros, whose pins face each other across their channel at y = 1,002 and
1,083 um. From the slow extraction of r35's final database, for
``A_ADDR[3]``::

    place9351/X (sg13g2_buf_4)   3 loads  0.278 pF  slew 0.451 ns
    ..._lane[0]..u_macro/A_ADDR[3]                   slew 0.663 ns

The buffer's output is within every limit; 0.21 ns of the slew comes from
about 500 um of wire. The placement repair estimates that wire with the
platform's capacitance, which reads long nets 1.4 to 1.6 times short
(``flow/trb_top/layer_rc.tcl``), and the first routed round's
``repair_design`` on the extraction judges the buffers that it would
insert on wire-load models without the wire (EST-0027), so it left the
nets as they were. The 301.5 fF output, ``u_builder.bd_data[34]``, went
over its limit in the second round, when the nets of its resized cells
were routed again; the second round had no slew or capacitance repair.

Change
======

- In the first round, each SRAM input pin whose extracted slew exceeds
  0.476 ns (0.5952 ns less ``SLEW_MARGIN``'s 20%) moves, with the other
  such pins of its net, to a new ``sg13g2_buf_4`` placed at their centroid
  and legalized with the round's other new cells (``flow/lib/eco.tcl``,
  ``ECO_MACRO_PIN_SLEW`` in ``flow/trb_top/top.mk``).
- The second round repairs slew, capacitance and fan-out after its setup
  and hold repair. Placed first, in the run's first attempt, it made the
  timer drop the extraction for wire-load models: the setup repair then
  read no violation, inserted nothing, and the round ended at -0.981 ns
  (``u_derandomizer.write_turn`` to ``event_rule``, an ``inv_1`` at
  0.158 pF and an ``a221oi_1`` at 1.6 ns of slew).

Rounds
======

.. list-table:: The top's rounds (the flow's extraction, slow; hold at fast)
   :header-rows: 1

   * - Round
     - r35
     - r36
   * - first (slew, capacitance, hold)
     - -0.749 ns, hold +0.017 ns; 13 SRAM pins over
     - 28 buffers for 47 SRAM pins from 0.478 to 0.946 ns (the address and
       BIST pins of both algorithm lanes, 20 data and one address pin of
       the derandomizer); -0.795 ns, hold +0.053 ns; no slew or
       capacitance violation, one fan-out (``u_broadcast.acc_len[0]``, 15)
   * - second (setup by sizing, hold, then slew, capacitance, fan-out)
     - +0.417 ns, hold +0.051 ns; 13 SRAM pins over, 301.5 fF
     - nine cells sized up, three pin swaps, five hold buffers, five
       buffers on 11 nets; +0.437 ns, hold +0.062 ns, no violation

Sign-off
========

``signoff run signoff/trb_top.toml --record`` on the build (a run without
``--release``, so the kit's extra DRC rules ran too) passed 28 checks and
failed ``levels``: the build's slice report was the r30 release run's,
which had failed ``record`` before the slice's figures were recorded.
``make signoff-slice`` and ``make signoff-slice-eco`` on the same build
then passed (29 and 30 checks, ``record`` included), and the top's
``levels`` passed on them in a run of its own. ``make top-eco-ir`` ran on
the record run's drop maps, and ``signoff run signoff/trb_top_eco.toml
--record`` gave the ECO's figures.

.. list-table:: The top's sign-off figures (r35: the timing groups alone)
   :header-rows: 1

   * - Figure
     - r35
     - r36
   * - ``func`` setup, slow
     - +0.417 ns
     - +0.437 ns (``u_accept_fifo.rd_bin[0]`` to ``u_broadcast.lost_gap[31]``)
   * - hold, fast
     - +0.051 ns
     - +0.062 ns (``u_derandomizer.hold_data[2]`` to bank 0's ``A_DIN[2]``)
   * - worst SRAM pin slew, slow
     - 0.663 ns (failed)
     - 0.516 ns (bank 0 ``A_DIN[30]``), limit 0.5952 ns
   * - worst capacitance
     - 301.5 fF (failed)
     - 43.75 fF at an SRAM output; no cell output over its limit
   * - placed cells / cell area
     - - / 358,705 um2
     - 19,143 / 359,219 um2
   * - power under the workload (slices at 20.66 mW each)
     - -
     - 107.79 mW, clock 7.13 mW, macros 92.10 mW
   * - drop at the six taps, VDD / VSS
     - 3.27 mV without the slices' current
     - 6.08 mV at ``hold11206`` (2.6, 676.9 um) / 5.59 mV at
       ``clkbuf_5_5__f_clk_core_column_regs`` (262.0, 521.3 um), 1% allowed
   * - clock mean at the top's registers, slow
     - 3.981 ns (``clk_core``)
     - 3.982 ns ``clk_core``, 3.334 ns ``clk_bx``, 3.747 ns ``clk_axi``
   * - skew of the top's own registers (sign-off's figure)
     - -
     - 0.718 ns

Own checks
==========

``make signoff-checks`` ran on a copy of the build. The scan shift of both
levels (and its swapped copy failing), the four-state check, both
assertion checks, flat timing in every mode and corner (``func`` slow
setup +0.437 ns, as the top's own timing reads) and the boundary
comparison passed. ``make cell-classes`` failed: the 28 new buffers,
``eco_pinbuf_<n>``, fit no class. Commit 088d2d6 names them as repair
buffers, and the check then passed on both levels, with the top's column
at 55.2% (target 52%) and the channel widths at 39.84 um (at most 40).
``make signoff-bist`` passed (the top's BIST run 83.33 mW).

The top's IR ECO
================

``make top-eco-ir`` ran three times on the second round's database, each
time from the record run's drop maps (6.08 mV on VDD at ``hold11206``,
2.6 / 676.9 um, and 5.59 mV on VSS at
``clkbuf_5_5__f_clk_core_column_regs``, 262.0 / 521.3 um, fed at the six
taps with the slices' current). Each run added 235 strap links and
TopMetal1 straps with via stacks over the hot spots; they differ in the
clock buffers that the ECO may move out of a crowded hot spot.

.. list-table:: The top's IR ECO (the flow's extraction; sign-off for the last)
   :header-rows: 1

   * - Clock buffers moved
     - Setup, slow
     - Hold, fast
     - Cause
   * - eight, the trunk's kept
     - +0.361 ns (sign-off)
     - +0.030 ns (sign-off)
     - ``clkbuf_sram_clk_core_column`` moved 27 um, its net fell from
       0.451 to 0.214 pF and derandomizer bank 1's clock came 0.30 ns
       earlier: its ``A_MEN`` from +0.488 to +0.361 ns
   * - seven, the trunk's, the column root and the SRAM buffers kept
     - +0.423 ns
     - -0.035 ns
     - ``clkbuf_5_5__f_clk_core_column_regs`` moved 39 um, its net fell
       from 0.328 to 0.128 pF, and ``u_derandomizer.wr_ptr[4]``'s clock
       came 0.19 ns earlier: hold into bank 1 from +0.159 to -0.035 ns
   * - none
     - +0.437 ns (sign-off)
     - +0.062 ns (sign-off)
     - unchanged from the routed database

The top's column registers face the SRAMs, whose clocks come early by
design, so a clock buffer moved for the drop moves a register's clock
against an SRAM's. The ECO now moves none of the top's clock buffers
(``flow/trb_top/eco_ir.tcl``). Its sign-off (``--record`` with the
timing, power, drop, frozen and layout-figure checks alone) gives 4.29 mV
on VDD at ``hold11206`` (-29%) and 3.45 mV on VSS at
``clkbuf_5_5__f_clk_core_column_regs`` (-38%), frozen with no change of
logic, placement, clock tree, pins or outline. The whole ECO configuration
passed its 30 checks once, in the run with eight buffers moved; its drc,
lvs and the rest run again in the release.

What this run leaves
====================

- The slice's second-round fan-out repair does not run: the slice keeps
  r30's rounds, and its figures are recorded from r30.
- The top's ECO clears its hot spots with straps and links alone; the
  drop at the same places before and after comes from the release run's
  maps (``make eco-ir-after``).
- ``clk_core`` skew over the top's own registers is 0.718 ns at slow,
  and over all registers it remains the open item ``top_clock_skew``;
  the top's distribution is release 1.1's (design review T5).
- Release 1.2 is a clean checkout of the commit that holds these figures.
