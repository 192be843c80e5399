====================================================
r24: release run from a clean checkout, passing
====================================================

``make release ECOIR_RUN=r24`` ran as one command on a fresh clone of
commit 05a86f1, with an empty build folder, on 8 threads::

    git clone <repository> trb && cd trb && make release ECOIR_RUN=r24

It runs the steps of ``make signoff`` and ``make eco-ir`` with the release
bars (``signoff run --release``) on ``trb_slice``, ``trb_top`` and both ECO
configurations. It took 4 h 01 min (17:32:44 to 21:33:37) and ended with
``make release: every step passed`` (exit 0). Little else ran on the
machine meanwhile. The commit carries the seventh slice round of review
finding F13, which the failed attempt r23 called for.

Steps
=====

The step list that ``make release`` writes (``build/release/steps.txt``)
gives the following times.

.. list-table:: Steps of run r24
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Exit
   * - slice-views (the slice to GDS, seven rounds, views)
     - 17:32
     - 133
     - 0
   * - signoff-slice
     - 19:45
     - 4
     - 0
   * - slice-ecoir-views (the slice's IR round and its views)
     - 19:49
     - 16
     - 0
   * - signoff-slice-eco
     - 20:05
     - 5
     - 0
   * - top-views (the top to GDS, four rounds, views)
     - 19:45
     - 47
     - 0
   * - signoff-top
     - 20:32
     - 10
     - 0
   * - top-eco-ir
     - 20:42
     - 4
     - 0
   * - signoff-bist
     - 20:42
     - 6
     - 0
   * - signoff-top-eco
     - 20:45
     - 11
     - 0
   * - signoff-checks
     - 20:48
     - 25
     - 0
   * - eco-ir-after (IR maps, checks on the ECO netlists, record, hand-off)
     - 21:12
     - 21
     - 0

The slice's seventh round read setup at -0.088 ns on eco6's extraction,
as the rounds from the fourth on had, upsized one cell and routed two nets
again::

    eco: before repair, extracted
    worst slack max -0.088
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    eco: after setup repair, extracted
    worst slack max 0.122
    eco: 2 nets routed again

Sign-off
========

The figures below come from the four sign-off reports
(``runs/r24_release_figures.txt``, written by
``scripts/release_figures.py``). Each configuration gave ``SIGNOFF PASS``
with the release bars.

.. list-table:: Sign-off of run r24
   :header-rows: 1

   * - Figure
     - trb_slice
     - trb_slice_eco
     - trb_top
     - trb_top_eco
   * - Checks passed
     - 29
     - 30
     - 30
     - 31
   * - Setup, worst (ns, slow)
     - +0.120
     - +0.120
     - +0.234
     - +0.234
   * - Hold, worst (ns, fast)
     - +0.055
     - +0.055
     - +0.038
     - +0.038
   * - Placed cells
     - 20,297
     - 20,297
     - 19,088
     - 19,088
   * - Power-virus power (mW)
     - 18.67
     - 18.68
     - 100.13
     - 100.15
   * - IR drop VDD (mV)
     - 0.608
     - 0.330
     - 1.780
     - 1.780
   * - IR drop VSS (mV)
     - 0.569
     - 0.363
     - 1.650
     - 1.650
   * - Frozen check
     - n/a
     - 13 clock buffers moved, 228 nets routed again
     - n/a
     - no cell moved, 86 nets routed again

The BIST run draws 14.29 mW in the slice and 80.85 mW in the top, both below
the power virus. Its drop is 0.459 mV (VDD) and 0.895 mV (VSS) in the
slice, where the VSS figure at the input buffer ``input4612`` on the east
edge exceeds the power virus's, and 1.64 and 1.51 mV in the top.

Own checks
==========

Every own check passed. Scan shift passed through the slice's 7 and the
top's 35 chains, and each copy with two chains swapped failed. The
four-state simulation passed and failed without resets (300 unknown
samples). The SRAM wrappers' assertion check, cells by class and channel
widths (39.84 um between slices, 39.90 um south channel) passed. Flat
timing passed in every mode at slow and fast on the signed-off and on the
ECO netlists, with clk_bx hold +0.038 ns at fast and clk_core setup
+0.120 ns at slow. The boundary comparison put every port group within
32 ps. BIST on the ECO netlists passed clean and, with a stuck read bit at
one macro (``+bist_fault=6:21:1``), reported that macro alone
(``BIST_FAIL 00040``). The hand-off's timing model agreed with flat timing
within 50 ps in every judged group in func and mbist at slow and fast.

After the run, on its build
===========================

``make top-clocks``, ``make top-timing`` and ``make slice-report`` ran on
the run's build for figures that the run itself does not print. Skew over
all registers at the tree stage at slow is 0.468 ns on clk_core, 0.690 ns
on clk_bx and 0.037 ns on clk_axi, against the review's 0.35 ns, and the
clock-pin slew at most 0.128 ns. The placed WNS at slow (ideal clocks) is
0.000 ns in the slice and +0.850 ns on clk_core in the top.

What was seen and left
======================

- The top-level mutant 91 (``!frag_valid`` stuck at 0 in slice 1's
  formatter) survived both benches; the control-logic figure is 19 of 20,
  above the bar of 14. The slice's two survivors are those listed before.
- The top's IR ECO did not lower its worst place (1.78 mV on VDD).
- The top's skew target of 0.35 ns is missed (``signoff/pending``).
