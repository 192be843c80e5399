=====================================================
r21: whole sign-off from a clean checkout, passing
=====================================================

``make signoff`` ran as one command on a fresh clone of commit c71d245, with
an empty build folder, on 8 threads::

    git clone <repository> trb && cd trb && make signoff

It took 4 h 05 min 05 s (10:03:14 to 14:08:19) and ended with ``make
signoff: every check passed`` (exit 0). Run r22's closure and IR ECO work,
sign-off runs and helpers shared the machine for most of it, at up to 22
runnable jobs on 15 cores (r19 took 3 h 13 min with less beside it). A
first start at commit fc7a9af was stopped after 10 minutes, in the slice's
routing, to take in the top's input-hold round of c71d245.

.. list-table:: Stages of the run, from the files' times
   :header-rows: 1

   * - Stage
     - Minutes
   * - Slice, RTL to GDS
     - 52
   * - Slice, six repair rounds
     - 69
   * - Slice views, three corners side by side
     - 13
   * - Top, synthesis to GDS against those views
     - 20
   * - Top, a repair round and three hold rounds
     - 30
   * - Top views, four sign-off runs and the own checks
     - 60

Results
=======

.. list-table:: Sign-off of run r21
   :header-rows: 1

   * - Figure
     - trb_slice
     - trb_top
   * - Verdict
     - ``SIGNOFF PASS`` (29 checks; lock not applicable in a clone
       without the locked files beside it)
     - ``SIGNOFF PASS`` (30 checks, levels and record among them)
   * - Setup, worst (ns)
     - +0.028 (slow, func and mbist)
     - +0.114 (slow, func and mbist)
   * - Hold, worst (ns)
     - +0.012 (fast)
     - +0.045 (fast)
   * - Placed cells, utilization
     - 20,313, 56.7%; hold cells 381, ties 798
     - 18,909, 32.6%; hold cells 453, ties 1,320
   * - Power-virus power, IR drop
     - 18.40 mW, 0.050% (0.60 mV)
     - 98.96 mW, 0.150% (1.80 mV)
   * - BIST run power, IR drop
     - 12.70 mW, 0.036%
     - 80.88 mW, 0.139%
   * - Die area (goal)
     - 1,576,837 um2 (1,600,000)
     - 8,203,309 um2 (8,250,000)

The top's fourth round moved the 690 minimum input delays 0.1 ns earlier,
read hold at -0.016 ns before and +0.060 ns after, and changed 206 cells.

Own checks, all passing: scan shift of the slice's 7 and the top's 35
chains (each copy with two chains swapped fails), the four-state simulation
(fails without resets), the SRAM wrappers' assertion check, cells by class,
channel widths (39.84 um between slices, 39.90 um south channel), flat
timing in func, shift and mbist at slow and fast (clk_bx hold +0.033 ns and
clk_core hold +0.060 ns at fast, clk_core setup +0.542 ns at slow) and the
boundary comparison (every port group within 29 ps).

``make top-clocks`` on the run's tree, afterwards: skew over all registers,
the slices' included, at slow clk_core 0.437 ns, clk_bx 0.677 ns, clk_axi
0.027 ns, against 0.35 ns; clock-pin slew at most 0.093 ns. Inside a slice
the registers' insertion spreads 1.954 to 2.373 ns on clk_core and 1.093 to
1.750 ns on clk_bx at slow, so the slices alone exceed 0.35 ns.

What this run does not show
===========================

At c71d245 the repair rounds, the slice's views, flat timing and the
boundary comparison read the nominal capacitance at both corners, while
sign-off reads 1.12 and 0.88 times it (review F11, fixed at 7176622 after
this run). The slice's own sign-off and the top's own parasitics are
sign-off's; the top's sign-off reads the slice through views that are
optimistic at slow on the acc_* paths (0.5 ns on run r22's databases).
The top's sign-off was therefore run again on this build against slice
views written at sign-off's capacitance (from the run's slice database and
its extraction with ``C_UNIT`` 1.12 and 0.88), with its own output folder:
``SIGNOFF PASS`` (30 checks), setup +0.114 ns and hold +0.045 ns as before,
its worst path off the slices. Flat timing of the run's netlists at
sign-off's capacitance passes in func, shift and mbist at slow and fast:
clk_bx hold +0.013 ns at fast, clk_core setup +0.028 ns at slow (inside the
slice, as its own sign-off reads), acc_* setup +0.498 ns at slow. The IR
ECO, BIST on the final netlists and the hand-off views were not run on this
build.
