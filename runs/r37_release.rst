======================================================
r37: release run of 1.2 from a clean checkout, passing
======================================================

``make release ECOIR_RUN=r37`` ran as one command on a fresh clone of
commit 5428cd0, with an empty build folder, on 8 threads::

    git clone <repository> trb && cd trb && make release ECOIR_RUN=r37

It runs the steps of ``make signoff`` and ``make eco-ir`` with the release
bars (``signoff run --release``) on ``trb_slice``, ``trb_top`` and both ECO
configurations. It took 1 h 58 min (19:20:13 to 21:18:31) and ended with
``make release: every step passed`` (exit 0). For its first 15 minutes
``.ci/run`` ran beside it on a clean clone of the same commit, and from
19:44 to 20:09 ``make eco-ir-after`` on run r36's build, at the lowest
priority, on 15 cores. The commit holds the figures of runs r30 (slice)
and r36 (top) in ``runs/signoff.csv``, and sign-off's ``record`` check
passed on every configuration: the run reproduced them.

Steps
=====

The step list that ``make release`` writes (``build/release/steps.txt``)
gives the following times.

.. list-table:: Steps of run r37
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Exit
   * - slice-views (the slice to GDS, two rounds, views)
     - 19:20
     - 36
     - 0
   * - signoff-slice
     - 19:56
     - 4
     - 0
   * - slice-ecoir-views (the slice's IR round and its views)
     - 20:00
     - 12
     - 0
   * - signoff-slice-eco
     - 20:12
     - 4
     - 0
   * - top-views (the top to GDS, two rounds, views)
     - 19:56
     - 36
     - 0
   * - signoff-top
     - 20:32
     - 8
     - 0
   * - top-eco-ir
     - 20:40
     - 3
     - 0
   * - signoff-bist
     - 20:40
     - 4
     - 0
   * - signoff-top-eco
     - 20:43
     - 8
     - 0
   * - signoff-checks
     - 20:44
     - 19
     - 0
   * - eco-ir-after (maps, ECO checks, before and after record, hand-off)
     - 21:03
     - 15
     - 0

Against run r26 (3 h 27 min) the slice's flow took 36 minutes instead of
112 and the top's 36 instead of 41.

Sign-off
========

.. list-table:: Sign-off of run r37 (``--release``)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (slow), hold (fast)
     - Power, drop
   * - ``trb_slice``
     - SIGNOFF PASS, 29 checks
     - +0.616 ns, +0.022 ns
     - 20.66 mW; 0.531 mV (VDD)
   * - ``trb_slice_eco``
     - SIGNOFF PASS, 30 checks
     - +0.616 ns, +0.022 ns
     - 20.66 mW; 0.335 mV (VSS)
   * - ``trb_top``
     - SIGNOFF PASS, 30 checks
     - +0.437 ns, +0.062 ns
     - 107.79 mW; 6.08 mV (VDD)
   * - ``trb_top_eco``
     - SIGNOFF PASS, 31 checks
     - +0.437 ns, +0.062 ns
     - 107.80 mW; 4.29 mV (VDD)

The BIST runs (``--only power,ir``) draw 16.43 mW in the slice and
83.33 mW at the top. The main figures are in ``r37_release_figures.txt``
(``scripts/release_figures.py`` on the run's reports) and the worst paths
in ``r37_paths.txt`` (``make release-paths``).

T1 to T7 against release 1.1
============================

Release 1.1's figures are run r26's, on the same measurement.

T1 and T2: worst paths
----------------------

From ``r37_paths.txt`` (``make release-paths`` on the run's build, which
agrees with sign-off's worst slack within 0.1 ps), against run r26's
``r26_paths.txt``::

    trb_slice func setup at slow_1p08V_125C, 3 worst endpoints
      worst +0.6161 ns, sign-off +0.6160 ns: agrees (+0.1 ps)
      1. slack +0.6161 ns  group clk_core
         from up_valid
         to   u_chain.skid_data[16]$_SDFFE_PN0P_
         data path 2.9069 ns: cells 2.7611 ns (13 arcs), wires 0.1458 ns
         largest cell arc 0.3399 ns at input4731/X (sg13g2_buf_4)

    trb_top func setup at slow_1p08V_125C, 3 worst endpoints
      worst +0.4372 ns, sign-off +0.4372 ns: agrees (-0.0 ps)
      1. slack +0.4372 ns  group clk_core
         from u_accept_fifo.rd_bin[0]$_SDFFE_PN0P_
         to   u_broadcast.lost_gap[31]$_SDFFE_PN0P_
         data path 7.6604 ns: cells 7.6165 ns (44 arcs), wires 0.0439 ns

.. list-table:: Worst ``func`` setup paths at slow
   :header-rows: 1

   * - Level
     - r26
     - r37
   * - slice (T1)
     - +0.120 ns, ``u_reader.head`` to ``u_formatter.pick_low[15]``, 4.2 ns
       in nine ``buf_1`` and ``buf_2`` fan-out buffers
     - +0.616 ns, the input ``up_valid`` to ``u_chain.skid_data[16]``
       through the chain's take enable and four ``sg13g2_buf_4``; the
       replicated selects are off the three worst paths
   * - top
     - +0.234 ns, ``ro_ready`` to ``u_readout.ro_data[19]``
     - +0.437 ns, ``u_accept_fifo.rd_bin[0]`` to
       ``u_broadcast.lost_gap[31]``, 44 cell arcs of the lost-event gap
       counter
   * - from ``ro_ready`` (T2)
     - +0.234 ns, six buffers to 73 loads
     - +0.812 ns at slow into the readout's clock gate (sta on the
       routed database with its slow extraction, sign-off's constraints);
       +2.486 ns at typical, where it is sign-off's worst path

The slice's worst hold is +0.022 ns into ``clk_core`` registers, the
top's +0.062 ns into derandomizer bank 0 (``hold_data[2]`` to
``A_DIN[2]``).

T3: margin and rounds
---------------------

.. list-table:: WNS and TNS by stage at slow, hold at fast (the flow's constraints until sign-off)
   :header-rows: 1

   * - Stage
     - Slice r26
     - Slice r37
     - Top r26
     - Top r37
   * - placed WNS / TNS (ns)
     - 0.000 / 0.000
     - +0.401 / 0.000
     - +0.850 / 0.000
     - +0.85 / 0.000
   * - tree stage WNS / TNS, hold (ns)
     - +0.040 / 0.000, +0.031
     - +0.548 / 0.000, +0.051
     - +0.487 / 0.000, -
     - +0.560 / 0.000, +0.050
   * - routed base, extraction (ns)
     - -
     - -0.975 / -5.324, hold -0.050
     - -
     - -1.169 / -1.342, hold -0.070
   * - after the first round (extraction)
     - -
     - +0.178 / 0.000, hold -0.072
     - -
     - -0.795 / -0.795, hold +0.053
   * - after the second round (extraction)
     - -
     - +0.564 / 0.000, hold +0.022
     - -
     - +0.437 / 0.000, hold +0.062
   * - routed rounds
     - 7
     - 2
     - 4
     - 2
   * - sign-off ``func`` setup at slow, hold at fast (ns)
     - +0.120, +0.055
     - +0.616, +0.022
     - +0.234, +0.038
     - +0.437, +0.062
   * - the same after the IR ECO (ns)
     - +0.120, +0.055
     - +0.616, +0.022
     - +0.234, +0.038
     - +0.437, +0.062

The hold figures of the first three stages are the flow's, with its
margins still to be repaired; sign-off's are the last two rows.

T4: the slice's clocks
----------------------

The routed slice's clocks by the views' clock report (each corner's
extraction at sign-off's capacitance; ``trb_slice_clocks.txt``)::

    slow  clk_core  flops    3527 sinks  insertion  1.288 mean  1.494 max ns  skew  0.374 ns
    slow  clk_core  macros      4 sinks  insertion  1.224 mean  1.261 max ns  skew  0.075 ns
    slow  clk_bx    flops     129 sinks  insertion  1.064 mean  1.172 max ns  skew  0.215 ns
    slow  clk_bx    macros      4 sinks  insertion  0.920 mean  0.948 max ns  skew  0.056 ns
    fast  clk_core  flops    3527 sinks  insertion  0.561 mean  0.667 max ns  skew  0.173 ns
    fast  clk_bx    flops     129 sinks  insertion  0.468 mean  0.522 max ns  skew  0.103 ns

.. list-table:: Slice clocks at slow, routed
   :header-rows: 1

   * - Figure
     - Target
     - r26
     - r37
   * - ``clk_core`` mean insertion at the flip-flops
     - 1.4 ns
     - 2.225 ns
     - 1.288 ns
   * - ``clk_core`` spread
     - 0.20 ns
     - 0.330 ns
     - 0.374 ns, missed
   * - ``clk_bx`` mean insertion
     - 1.2 ns
     - 1.385 ns
     - 1.064 ns
   * - ``clk_bx`` spread
     - 0.25 ns
     - 0.470 ns
     - 0.215 ns
   * - SRAM clock pins against the flip-flop mean (``clk_core``, ``clk_bx``)
     - -0.10 and -0.15 ns, within 0.10 ns
     - +0.142 and -0.143 ns
     - -0.10 to -0.03 ns, -0.17 to -0.12 ns (r30's per-pin report on the
       same database)
   * - clock group under the power virus
     - reported
     - 4.63 of 18.67 mW
     - 6.40 of 20.66 mW

The clock group rose by 1.77 mW: the cloned gates sit at the tree's
second level, one for each eight registers, so the always-toggling
``sg13g2_buf_16`` and ``buf_8`` levels above them reach every part of the
logic column (``r35_rehearsal.rst`` gives the cell counts).

T5: the top's clocks
--------------------

The top's distribution is release 1.1's (design review T5, open). At the
tree stage (``make top-clocks``'s script on the run's tree-stage database,
slow; the slices at their views' insertion)::

    clk_core  slow  top registers      2501    4.206    4.462    4.669
    clk_core  slow  u_slice0/clk_core + 1.288 (1.120 to 1.494)    4.107   -0.356 from the mean
    clk_core  slow    skew over all registers                      0.730
    clk_bx    slow    skew over all registers                      0.344
    clk_axi   slow    skew over all registers                      0.036

.. list-table:: Top clocks (slow)
   :header-rows: 1

   * - Figure
     - Target
     - r26
     - r37
   * - ``clk_core`` spread over all registers, tree stage
     - 0.35 ns
     - 0.468 ns
     - 0.730 ns, missed (0.509 ns at fast)
   * - ``clk_bx`` spread
     - 0.35 ns
     - 0.690 ns
     - 0.344 ns (0.301 ns at fast)
   * - ``clk_axi`` spread
     - 0.35 ns
     - 0.037 ns
     - 0.036 ns
   * - ``clk_core`` mean at the top's registers, routed (sign-off)
     - 3.6 ns
     - 4.682 ns
     - 3.982 ns, missed
   * - ``clk_axi`` against ``clk_core`` at the top's registers
     - within 0.10 ns
     - -0.243 ns (r24's figures, 4.440 against 4.683 ns)
     - -0.235 ns at slow (3.747 against 3.982 ns), -0.117 ns at fast,
       missed
   * - clock group under the power virus (the top's own cells)
     - reported
     - 7.36 mW
     - 7.13 mW

The slices' flip-flops arrive 0.356 ns before the mean of the top's
registers at slow (0.327 ns at fast), which is most of the spread. The
top's tree takes each slice pin's insertion from the views as its latency
target (-2.678 ns at ``u_slice0/clk_core``), so the top's own mean fell
with the slices' insertion, by 0.70 ns at the routed top, while the
column's offset to the slices grew.

T6 and T7: supply taps and drop
-------------------------------

Each rail of the top has its six TopMetal2 taps as its only pins, in the
database and in the abstract (``r37_handoff_summary.txt``: six taps a
rail, no other supply pin), and sign-off fed its drop analysis there ("VDD
over its 6 pin shapes on TopMetal2"), with each slice at the 20.66 mW of
its own run. From ``r37_ir_summary.txt``, ``r37_ir_eco_summary.txt`` and
``r37_ir_eco_report.txt``:

.. list-table:: Drop under the power virus (static, typical corner)
   :header-rows: 1

   * - Figure
     - r26 (62 feed points)
     - r26 at the six taps
     - r37 at the six taps
   * - top VDD, worst place, before and after the IR ECO
     - 1.78 mV, unchanged
     - 5.26 to 3.40 mV (the new ECO tried on r26)
     - 6.08 to 4.29 mV (-29%), at the column's west edge (1.0, 676.6 um)
   * - top VSS
     - 1.65 mV, unchanged
     - 4.99 to 3.13 mV
     - 5.59 to 3.45 mV (-38%), at ``clkbuf_5_5__f_clk_core_column_regs``
       (262.0, 521.3 um)
   * - slice VDD / VSS, before and after
     - 0.608 / 0.569 mV, 0.330 / 0.363 mV
     - -
     - 0.531 / 0.335 mV, 0.321 / 0.335 mV
   * - top and slice added at 1.25 times the power, worst slice place
     - 2.606 mV, 2.260 mV after
     - 6.341 mV, 4.696 mV after
     - 6.675 mV (slice 0, VDD), 4.736 mV after (slice 3, VDD), against
       24 mV

Each of the ten worst places of each rail before the ECO is read again at
its pin after it; each fell by 1.72 to 1.89 mV on VDD and 1.96 to
2.21 mV on VSS (``r37_ir_eco_report.txt``). The ECO added 235 strap links
and 8 TopMetal1 straps with 10 via stacks and moved no cell; the frozen
check found no change of logic, placement, clock tree, pins or outline,
and setup and hold are unchanged (+0.437 and +0.062 ns).

The current through each tap (``make tap-currents`` on the run's build, mA):

.. list-table:: Tap currents
   :header-rows: 1

   * - Rail, side
     - x 482 um
     - x 2,267 um
     - x 4,844 um
   * - VDD north, before / after the ECO
     - 7.63 / 12.39
     - 18.53 / 14.79
     - 18.11 / 16.01
   * - VDD south
     - 6.80 / 13.96
     - 19.77 / 15.90
     - 18.97 / 16.78
   * - VSS north
     - 6.92 / 13.79
     - 18.60 / 13.89
     - 18.10 / 15.37
   * - VSS south
     - 6.07 / 14.58
     - 20.50 / 15.52
     - 19.64 / 16.69

The six taps carry each rail's 89.82 mA (107.79 mW at 1.2 V). In r26, fed
at the taps alone, the column's taps carried 5.75 to 7.30 mA and the
others 16.61 to 18.94 mA of 83.44 mA.

Cells and utilization
---------------------

From ``make cell-classes`` on the final databases of the run (in its
sign-off checks):

.. list-table:: Cells by class, routed
   :header-rows: 1

   * - Class
     - Slice r26
     - Slice r37
     - Top r26
     - Top r37
   * - all cells (sign-off)
     - 20,297
     - 17,583
     - 19,088
     - 19,143
   * - synthesized cells (sign-off)
     - 14,921
     - 13,238
     - 11,828
     - 11,652
   * - flip-flops
     - -
     - 3,656
     - 3,060
     - 3,060
   * - clock tree
     - 1,835
     - 1,063
     - -
     - 1,440
   * - repair / hold buffers
     - - / 382
     - 3,057 / 122
     - - / 596
     - 3,555 / 725
   * - utilization
     - 56.7%
     - 56.2%
     - column 54.2%
     - column 55.2%, channels 5.8%

The top's column holds 16,469 cells; the channels 2,674, 1,223 of them
antenna cells and 997 repair buffers. Power under the power virus: slice
20.66 mW (clock 6.40), top 107.79 mW with the slices (its own cells
15.69 mW, clock 7.13), against 18.67 mW (4.63) and 100.13 mW (15.98,
7.36) in r26.

Own checks
==========

``make signoff-checks`` (step signoff-checks) and ``make eco-ir-after``
passed:

- scan shift: the slice's 7 chains and the top's 35 shift, and a copy with
  two chains swapped fails (2 of 7 and 2 of 35);
- four-state: no unknown at a control output after reset, and the copy
  without one reset fails (300 unknown samples);
- the SRAM wrappers' BIST-enable assertion fires on each planted case and
  is quiet after the reset; ``staging_latency`` is quiet on the slice's
  abort and full runs and fires on the planted late staging;
- cell classes and channel widths (39.84 um between slices, 39.90 um
  south channel, at most 40 um);
- flat timing in ``func``, ``shift`` and ``mbist`` at slow and fast, on the
  signed-off netlists and again on the ECO netlists: ``func`` setup
  +0.437 ns at slow, hold +0.022 ns at fast, no failing endpoint;
- the boundary comparison of the slice's views with flat timing: at most
  16 ps apart in any port group, mode and corner;
- memory BIST on the ECO netlists: clean, and with a stuck read bit at
  one macro only that macro reported (``BIST_FAIL`` 00040);
- the hand-off: GDS and abstract checks, three timing models, and the
  models against flat timing within 6 ps in every port group (one port,
  ``scan_in[19]``, 56 ps apart at slow), the IR maps and the before and
  after record.

The commit's CI (``.ci/run`` with an empty HOME on a clean clone) passed
in 15 minutes beside the run's first step.

What the run leaves open
========================

- T4: the slice's ``clk_core`` spread, 0.374 ns against 0.20 ns
  (``signoff/pending``, ``slice_clock_spread``).
- T5: the top's distribution is release 1.1's; the mean arrival at the
  top's registers is 3.982 ns against 3.6 ns and ``clk_core`` spreads
  0.730 ns over all registers at the tree stage against 0.35 ns
  (``top_clock_skew``).
- The mutant survivors of release 1.1 (top 91, slice 9) stand as the
  README's open list gives them.
