=========================================================
r22: input hold at the top, and the IR ECO on both levels
=========================================================

Run r20's build carried on, on 8 threads or fewer while run r21 shared the
machine, by the make targets of commits c71d245 and 4cf5ecd. The slice is
r20's sixth round unchanged.

1. Top, the fourth hold round again from r20's third (``make`` of its
   ``eco4`` spef, commit c71d245): the round repairs hold on a copy of the
   constraints whose minimum input delays are 0.1 ns earlier (design review
   F9), then top views, sign-off and the own checks.
2. The IR ECO on both levels (``make slice-eco-ir``, ``slice-ecoir-views``,
   ``top-eco-ir``), their sign-off configurations, the IR maps before and
   after, flat timing and BIST on the ECO netlists, the before and after
   report and the hand-off views (the steps of ``make eco-ir``, commit
   4cf5ecd).

Top hold round
==============

With the shifted budgets the round read hold at -0.029 ns before and
+0.060 ns after repair, and changed 215 cells (430 nets routed again). The
written constraints carry the original budgets again (compared line by line
with the third round's).

.. list-table:: Top sign-off and flat timing, r20 and r22
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - ``signoff run signoff/trb_top.toml``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (31 checks)
   * - Setup, slow (ns)
     - +0.249
     - +0.250
   * - Hold, fast (ns)
     - +0.014
     - +0.040
   * - Placed cells
     - 18,924
     - 19,066
   * - Power-virus power (mW)
     - 98.77
     - 98.90
   * - Flat timing, clk_bx hold at fast (ns)
     - -0.019 (``bx_algo[50]``)
     - +0.033
   * - Flat timing, clk_core / clk_axi hold at fast (ns)
     - pass
     - +0.060 / +0.149
   * - Flat timing, setup at slow, clk_core / clk_bx / clk_axi (ns)
     - pass
     - +0.546 / +2.675 / +3.917

Flat timing passes in func, shift and mbist at slow and fast. The boundary
comparison passes, every port group within 24 ps of flat timing; scan shift
passes through all 35 chains (and fails on the swapped copy), the four-state
simulation passes (and fails without resets), cells by class and channel
widths pass (39.84 um between slices, 39.90 um south channel).

IR ECO
======

The slice's round found eight hot spots per rail (bins of 50.4 um whose
worst pin drops at least half the rail's worst), moved 13 clock buffers
that crowded them, routed their 20 nets again and added 47 TopMetal1
fingers from the straps with 109 via stacks down to the Metal1 rails. Its
first sign-off failed DRC: stacks 2.88 um apart on one rail, each 4 um
wide, overlapped and merged their cuts (43 Via1 to Via4 widths, 14 TopVia1
widths and their spacings). After the fix (review F10) the same hot spots
got 109 stacks of 2.2 um and narrower, and DRC passes. The top's round
found room for five TopMetal1 straps joined to TopMetal2 with 9 stacks and
moved no clock buffer.

.. list-table:: ECO sign-off of run r22
   :header-rows: 1

   * - Figure
     - trb_slice_eco
     - trb_top_eco
   * - Verdict
     - ``SIGNOFF PASS`` (30 checks, frozen among them)
     - ``SIGNOFF PASS`` (31 checks, against the ECO slice's views)
   * - Setup, slow (ns)
     - +0.072 (+0.073 before)
     - +0.250 (+0.250 before), nominal slice views; see below
   * - Hold, fast (ns)
     - +0.013 (+0.012 before)
     - +0.040 (+0.040 before)
   * - Cells moved, nets routed again (frozen check)
     - 13 clock buffers, 233 nets
     - none, 82 nets
   * - VDD drop at the power virus, at 1.25 times it (mV)
     - 0.599 to 0.356; 0.749 to 0.445
     - 1.785 to 1.785; 2.231 to 2.231
   * - VSS drop (mV)
     - 0.565 to 0.361; 0.706 to 0.451
     - 1.635 to 1.636; 2.044 to 2.045

Both were run with ``--record``, which added their rows to
``runs/signoff.csv``. The top's first ECO sign-off ran while the slice's
was still running and failed LVS on the slice's GDS, which no finished
slice sign-off covered yet; ``make eco-ir`` runs them one after the other.
Slack per mode and corner, the ten worst places of each rail before and
after, and the frozen check's counts are in ``r22_ir_eco_report.txt``
(``make eco-ir-report``); the maps are ``doc/ir_eco_*.png`` and the
summaries ``r22_ir_summary.txt`` (before) and ``r22_ir_eco_summary.txt``.

In the slice, the four worst places of each rail, along the top row of the
logic column and at the west edge near y = 348 um, fell by 0.12 to 0.27 mV,
and no place after the ECO drops more than 0.356 mV, below the fourth worst
before it. The places at the SRAM pin edges kept their drop: the round put
no finger and moved no clock buffer there. In the top, all ten VDD places
kept their drop, the worst at the clk_core trunk buffers in the south
channel beside slice 1, about 900 um from the feed points; the round found
no place for a strap there. The straps beside slice 2 lowered three VSS
places by 0.17 to 0.23 mV, and the VSS worst, at the same trunk buffers,
stayed. The top's worst hot spots are therefore not cleared. With the
slice's drop added, the worst slice place reads 2.27 mV at 1.25 times the
power (slice 1, VDD) against 24 mV.

On the ECO netlists, flat timing passes in every mode at slow and fast, and
the BIST run over AXI passes on all 20 macros, and with a stuck read bit at
macro 6 reads ``BIST_FAIL`` 00040, that macro alone.

Slice views at sign-off's capacitance
=====================================

Sign-off scales its one extraction by 1.12 at slow and 0.88 at fast (the
SPEF's ``C_UNIT``), while the slice's views above were written at the
nominal capacitance (review F11). The views of both slice databases were
written again from their extraction at those factors (files equal to
sign-off's within 0.001%), and the top's sign-off runs before and after the
ECO were repeated against them, without and with ``--record``:

.. list-table:: Top sign-off against slice views at sign-off's capacitance
   :header-rows: 1

   * - Figure
     - trb_top (before the ECO)
     - trb_top_eco
   * - Verdict
     - ``SIGNOFF PASS`` (31 checks)
     - ``SIGNOFF PASS`` (31 checks)
   * - Setup, slow (ns)
     - +0.173 (+0.250 with the nominal views)
     - +0.173
   * - Hold, fast (ns)
     - +0.040
     - +0.040

The worst setup path now runs into the slices on acc_*. The boundary
comparison with those views and flat timing at the same factors agree
within 19 ps (acc_* setup at slow 0.173 ns through the views, 0.192 ns
flat), and flat timing of the ECO netlists at sign-off's capacitance passes
in every mode (clk_bx hold +0.013 ns at fast, clk_core setup +0.072 ns at
slow). ``make handoff`` was run again with a SPEF per corner at those
factors: every port group of the model within 14 ps of flat timing, and
``scan_in[7]`` alone over 50 ps as a single port (110 ps at slow). The
report ``r22_ir_eco_report.txt`` and ``r22_handoff_summary.txt`` are of
these runs.

Not run
=======

``make signoff`` was not run as one command at these commits; run r21 is
the clean run at commit c71d245. The IR ECO has not run on r21's
databases.
