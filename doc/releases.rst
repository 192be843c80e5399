.. ---------------------------------------------------------------------------
.. releases.rst    Monywa-TRB earlier releases' targets and results
.. ---------------------------------------------------------------------------

############################
Monywa-TRB release history
############################

Each earlier release of Monywa-TRB is kept here with its targets against the
figures of its release run, newest first.

================
1. Release 1.3
================

Release 1.3 rests on run r41, ``make release`` from a clean checkout of
commit 85da560 with an empty build folder, which passed every step in
2 h 21 min (``runs/r41_release.rst``). It rebuilt the top's clock
distribution (design review T5) and changed nothing else: the slice and its
figures are release 1.2's.

The table gives the figures that release 1.3 moved, from run r41, beside
release 1.2's (run r37). Clock figures are the top's clock report on the
last routed round's database with its extraction at sign-off's capacitance,
slow / fast. Spread is over every flip-flop of the clock, the slices'
included. Every other row of release 1.2's table stands.

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Target
     - Required
     - Measured
     - Release 1.2 (r37)
   * - T5: ``clk_core`` trunk, port to the farthest slice pin (slow)
     - 2.0 ns
     - 1.386 ns
     - 2.473 ns
   * - T5: ``clk_core`` mean at the top's flip-flops (slow)
     - 3.6 ns
     - 2.507 ns
     - 3.982 ns
   * - T5: ``clk_core`` spread
     - 0.35 ns
     - 0.463 / 0.324 ns: missed at slow, inside the slices' own range (open)
     - 0.916 / 0.411 ns
   * - T5: ``clk_bx`` and ``clk_axi`` spread
     - 0.35 ns
     - 0.296 / 0.199 ns; 0.037 / 0.022 ns
     - 0.303 / 0.158 ns; 0.027 / 0.022 ns
   * - T5: ``clk_axi`` mean less ``clk_core``'s, top flip-flops
     - within 0.10 ns
     - -0.007 / -0.013 ns
     - -0.235 / -0.117 ns
   * - T5: top SRAM clock pins against their designed offsets
     - within 0.10 ns
     - ``clk_core`` -0.045 / -0.062 ns, ``clk_bx`` -0.096 / -0.062 ns
     - -0.077 / -0.059 ns, +0.058 / +0.020 ns
   * - T2: worst path from ``ro_ready`` (top, slow)
     - fewer loads
     - +0.625 ns into the readout's clock gate, the top's worst ``func``
       setup path (sign-off, IR ECO database)
     - +0.812 ns
   * - T3: top ``func`` setup at slow, routed and after the IR ECO
     - +0.40 ns
     - +0.627 ns, +0.625 ns
     - +0.437 ns, +0.437 ns
   * - T3: top hold at fast, with 50 ps uncertainty
     - 0 ns or better
     - +0.063 ns, the same after the IR ECO
     - +0.062 ns
   * - T3: top routed repair rounds
     - at most 2
     - 2
     - 2
   * - T6: the top's drop at the six taps (power virus)
     - 1.0%
     - 0.454% (5.45 mV VDD, 5.41 mV VSS) at 106.92 mW
     - 0.507% (6.08 mV VDD, 5.59 mV VSS) at 107.79 mW
   * - T7: the top's worst drop, before and after its IR ECO
     - 10% lower on each rail
     - VDD 5.45 to 3.72 mV (-32%), VSS 5.41 to 3.40 mV (-37%); setup 2 ps lower, hold unchanged
     - VDD 6.08 to 4.29 mV (-29%), VSS 5.59 to 3.45 mV (-38%)
   * - Top clock power under the power virus
     - reported
     - 6.32 mW of 106.92 mW
     - 7.13 mW of 107.79 mW
   * - Cells, top (routed); top column utilization
     - about 77,000 placed for the block; 52%
     - 18,930 (89,262 for the block); 54.7% in the column's own rows
     - 19,143; 55.2%
   * - Flat timing and boundary comparison, every mode, slow and fast
     - no negative slack; within 50 ps
     - passed in every mode and corner on the signed-off and on the ECO netlists (``func`` +0.594 ns setup at slow, +0.022 ns hold at fast); boundary comparison at most 20 ps apart
     - passed, at most 16 ps apart
   * - Sign-off, ``trb_slice``, ``trb_top`` and both ECO configurations
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars: ``trb_slice`` 29 checks, ``trb_top`` 30, ``trb_slice_eco`` 30 and ``trb_top_eco`` 31 (frozen, levels and record among them)
     - SIGNOFF PASS (29, 30, 30, 31)

================
2. Release 1.2
================

The table gives each target with the figure of run r37, unless the row
names another run. The routed figures are the sign-off runs' after the
two repair rounds on each routed level, and the ECO figures those of the IR
ECO databases, which are the hand-off. The rows marked T1 to T7 are the
targets of release 1.2 (design review, rows T1 to T7), each with release
1.1's figure on the same measurement.

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - Target
     - Required
     - Measured
     - Release 1.1 (r26)
   * - T1: slice select fan-out
     - no series chain of ``buf_1`` or ``buf_2`` on a critical path
     - worst ``func`` path from ``up_valid`` to ``u_chain.skid_data[16]``
       through four ``sg13g2_buf_4``; none of the 140 endpoints within
       1 ns of it has a ``buf_1`` or ``buf_2`` (r30)
     - nine ``buf_1``/``buf_2`` in series from ``u_reader.head``, +0.120 ns
   * - T2: worst path from ``ro_ready`` (top, slow, routed)
     - fewer loads
     - +0.812 ns into the readout's clock gate (sta on the run's
       extraction)
     - +0.234 ns through six buffers to 73 loads
   * - T3: ``func`` setup at slow, slice and top, routed and after the IR ECO
     - +0.40 ns
     - slice +0.616 ns, +0.616 ns; top +0.437 ns, +0.437 ns
     - +0.120 ns; +0.234 ns
   * - T3: hold at fast, with 50 ps uncertainty
     - 0 ns or better
     - slice +0.022 ns, top +0.062 ns, the same after the IR ECO
     - +0.055 ns; +0.038 ns
   * - T3: routed repair rounds, slice / top
     - at most 2
     - 2 / 2
     - 7 / 4
   * - T3: placed and tree-stage WNS (slow), slice / top
     - recorded
     - slice +0.401 ns placed and +0.548 ns after the tree, TNS 0 at both; top +0.85 ns and +0.560 ns, TNS 0
     - 0.000 and +0.040 ns / +0.850 and +0.487 ns
   * - T4: ``clk_core`` in the slice, mean insertion and spread (slow, routed)
     - 1.4 ns, 0.20 ns
     - 1.288 ns, 0.374 ns: spread missed (open)
     - 2.225 ns, 0.330 ns
   * - T4: ``clk_bx`` in the slice
     - 1.2 ns, 0.25 ns
     - 1.064 ns, 0.215 ns
     - 1.385 ns, 0.470 ns
   * - T4: slice SRAM clock pins against the flip-flop mean
     - -0.10 (``clk_core``) and -0.15 ns (``clk_bx``), within 0.10 ns
     - -0.10 to -0.03 ns and -0.17 to -0.12 ns
     - +0.142 and -0.143 ns
   * - T4: slice clock power under the power virus
     - reported
     - 6.40 mW of 20.66 mW: the always-on levels above the cloned gates
       span the column
     - 4.63 mW of 18.67 mW
   * - T5: top clocks: ``clk_core`` mean at the top's flip-flops (slow);
       spread over all flip-flops (tree stage)
     - 3.6 ns; 0.35 ns
     - missed, the distribution is release 1.1's (open): 3.982 ns;
       ``clk_core`` 0.730 ns, ``clk_bx`` 0.344 ns, ``clk_axi`` 0.036 ns
     - 4.682 ns; 0.468, 0.690 and 0.037 ns
   * - T6: the top's supply pins
     - the six taps a rail alone
     - six TopMetal2 taps a rail in the database and the abstract; the drop
       is analysed from them alone
     - 62 TopMetal2 shapes a rail fed the analysis
   * - T6: drop, top at the six taps and slice, added at 1.25 times the
       power
     - 24 mV; top 1.0%
     - top 0.507% (6.08 mV VDD, 5.59 mV VSS) at 107.79 mW; slice and top drops added at the worst slice place 6.675 mV at 1.25 times the power, 4.736 mV after the IR ECO
     - 0.148% (1.78 mV) from 62 feed points
   * - T7: the top's worst drop, before and after its IR ECO
     - 10% lower on each rail
     - VDD 6.08 to 4.29 mV (-29%), VSS 5.59 to 3.45 mV (-38%); no setup or
       hold moved
     - unchanged by the ECO
   * - Cells, slice / top / whole block (synthesis)
     - about 16,000 / 13,000 / 77,000
     - 13,238 / 11,652 / 64,604
     - 14,921 / 11,828 / 71,512
   * - Cells, slice / top (routed)
     - about 77,000 placed for the block
     - 17,583 / 19,143, 89,475 for the block
     - 20,297 / 19,088
   * - Utilization, slice (routed) / top column (routed)
     - 52%
     - 56.2% / 55.2% in the column's own rows (``make cell-classes``)
     - 56.7% / 54.2%
   * - Coverage (lines, branches), own bench alone
     - 90%
     - top 99.2%, 98.7%; slice 99.5%, 99.5%
     - top 99.2%, 98.7%; slice 99.4%, 99.4%
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - top 30 of 30 and 19 of 20 (survivor 91); slice 29 of 30 (survivor
       9) and 20 of 20
     - top 30 and 19; slice 28 and 20
   * - Scan chains
     - about 600 flip-flops at most, one clock each
     - slice 7 (588 to 587, and 129 on ``clk_bx``), top 7 of its own (501 to
       500, 437 on ``clk_bx``, 122 on ``clk_axi``) and 28 through the
       slices; all shift, and a copy with two chains swapped fails
     - slice 576 to 577
   * - IR drop, slice (power virus, static, own pins)
     - 0.6%
     - 0.044% (0.531 mV) at 20.66 mW; after the IR ECO 0.028% (0.335 mV)
     - 0.051% (0.608 mV)
   * - Electrical, both levels (slew, capacitance, fan-out)
     - no violation
     - none; worst SRAM pin at the top 0.516 ns against 0.5952 ns (run r35
       failed on 13 pins at up to 0.663 ns)
     - none
   * - Channel widths, top
     - at most 40 um
     - 39.84 um between slices, 39.90 um south channel
     - the same
   * - BIST run power against the power virus
     - below the power virus
     - slice 16.43 mW against 20.66 mW; top 83.33 mW against 107.79 mW
     - 14.29 and 75.31 mW
   * - Flat timing, every mode, slow and fast; boundary comparison; timing
       model against flat timing
     - no negative slack; within 50 ps; within 50 ps
     - flat timing passes in every mode and corner on the signed-off and on the
       ECO netlists (``func`` +0.437 ns setup at slow, +0.022 ns hold at
       fast); boundary comparison at most 16 ps apart; the model within
       6 ps in every port group (``make handoff``)
     - passed
   * - Sign-off, ``trb_slice``, ``trb_top`` and both ECO configurations
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars: ``trb_slice`` 29 checks, ``trb_top`` 30, ``trb_slice_eco`` 30 and ``trb_top_eco`` 31 (frozen, levels and record among them)
     - SIGNOFF PASS (29, 30, 30, 31)

================
3. Release 1.1
================

Release 1.1 rests on run r26, ``make release`` from a clean checkout of
commit 8aadc10 with an empty build folder, which passed every step in
3 h 27 min (``runs/r26_release.rst``). Commit 8aadc10 still builds as it
did: cloned afresh on 2026-12-27, its ``.ci/run`` passed with an empty
``HOME`` in 17 min (``runs/r42_slice_clock_balance.rst``). Its synthesized netlists are those
of release 1.0 (run r24), and its sign-off figures repeat r24's except the
top's BIST power. The table gives each target with the figure of that run,
unless the Run column names another. The routed figures
are the sign-off runs' after the repair rounds on each routed level, and the
ECO figures those of the IR ECO databases, which are the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Target
     - Required
     - Measured
     - Run
   * - Window length W
     - 3 to 7
     - 7 (nearest the cell estimates)
     - r01
   * - Cells, slice (synthesis)
     - about 16,000
     - 14,921
     - r26
   * - Cells, top (synthesis, own logic)
     - about 13,000
     - 11,828
     - r26
   * - Cells, whole block (synthesis)
     - about 77,000
     - 71,512
     - r26
   * - Placed cells, slice / top / whole block
     - about 77,000 for the block
     - 17,665 / 15,295 / 85,955 (ties and buffers included)
     - r26
   * - Utilization, slice
     - 52% of the area left to cells
     - 49.5% placed, 56.7% routed
     - r26
   * - Utilization, top column
     - 52%
     - 48.1% placed, 53.2% after the tree and 54.2% routed, in the column's
       own rows; 28.2% placed and 33.2% routed over all rows, channels
       included (``make cell-classes``)
     - r26
   * - Placed WNS clk_core, slice (slow)
     - no worse than -0.43 ns
     - 0.000 ns (``make slice-report``)
     - r26
   * - Placed WNS clk_core, top (slow)
     - no worse than -0.43 ns
     - +0.850 ns (``make top-timing``)
     - r26
   * - Accept to staging latency
     - at most 10 + W = 17 cycles
     - 15.9 cycles derived from the stage table; the pop (one cycle) and the
       read into staging (W + 2 cycles) are asserted in every bench run
     - bench, all runs
   * - Readout throughput
     - 1.0 beat per cycle
     - 1.0 (``bench_readout_beats_per_cycle``)
     - r26
   * - IR drop, top (early, estimated power)
     - 1.0% at 1.25 x power
     - VDD 0.34%, VSS 0.68% (scaled); an early estimate, not made again
     - r06
   * - Coverage (lines, branches)
     - 90%
     - top 99.2%, 98.7%; slice 99.4%, 99.4% with its own bench alone
     - r26
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - top 30 of 30 and 19 of 20 in control logic by the top-level bench
       alone (survivor 91, see Monywa-TRB, section Open); slice 28 of 30
       and 20 of 20 by its own bench alone (survivors 9 and 27)
     - r26
   * - Scan chains
     - about 600 flip-flops at most, one clock each
     - slice 7 (576 to 577, and 129 on clk_bx), top 7 of its own (500 to
       501, 437 on clk_bx, 122 on clk_axi) and 28 through the slices; all
       shift, and a copy with two chains swapped fails
     - r26
   * - IR drop, slice (power virus, static, own pins)
     - 0.6%
     - 0.051% (0.608 mV) at 18.67 mW; after the IR ECO 0.030% (0.363 mV)
     - r26
   * - Routed setup, slice (slow)
     - 0 ns or better
     - +0.120 ns, the same after the IR ECO
     - r26
   * - Routed hold, slice (worst corner)
     - 0 ns or better
     - +0.055 ns (fast)
     - r26
   * - Routed cells, slice
     - 52% placed
     - 20,297 cells; ties 798, hold cells 382 (``make cell-classes``)
     - r26
   * - Clock insertion and skew, slice (slow, routed)
     - clock-pin slew at most 150 ps (typical)
     - clk_core 2.225 ns mean at the flip-flops, skew 0.330 ns; clk_bx
       1.385 ns, 0.470 ns (``trb_slice_clocks.txt`` of the views); clock-pin
       slew at most 82 ps (sign-off clocks check)
     - r26
   * - Sign-off, trb_slice
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars (29 checks, drc and lvs among
       them); after the IR ECO, ``signoff/trb_slice_eco.toml`` SIGNOFF PASS
       (30, frozen among them)
     - r26
   * - Routed setup, top (slow)
     - 0 ns or better
     - +0.234 ns, the same after the IR ECO
     - r26
   * - Routed hold, top (worst corner)
     - 0 ns or better
     - +0.038 ns at fast
     - r26
   * - Clock insertion and skew, top (slow, tree stage)
     - skew at most 0.35 ns over the top's and the slices' registers
     - missed: clk_core 5.147 ns mean at the top's registers, skew 0.468 ns
       over all registers; clk_bx 4.242 ns, 0.690 ns; clk_axi 5.127 ns,
       0.037 ns; clock-pin slew at most 0.128 ns (``make top-clocks`` on
       the run's build)
     - r26
   * - Routed cells and utilization, top column
     - 52% of the column
     - 19,088 cells, 16,537 of them in the column at 54.2% and 2,551 in the
       channels (1,216 antenna cells, 964 repeaters and repair buffers);
       hold cells 596, ties 1,337
     - r26
   * - Channel widths, top
     - at most 40 um
     - 39.84 um between slices, 39.90 um south channel
     - r26
   * - IR drop, top (power virus, static)
     - 1.0%
     - 0.148% (1.78 mV) at 100.13 mW, the slices at their own run's power;
       slice and top drops added at the worst slice place 2.606 mV at
       1.25 times the power, 2.260 mV after the IR ECO, against 24 mV
       (``make ir-maps``); the ECO left the top's worst places unchanged
     - r26
   * - BIST run power against the power virus (review item R6)
     - below the power virus
     - slice 14.29 mW against 18.67 mW; top 75.31 mW against 100.13 mW,
       each slice at its BIST run's 14.29 mW (IR 0.132% against 0.148%)
     - r26
   * - Flat timing against the slice's views (boundary comparison)
     - within 50 ps
     - at most 32 ps apart in every port group, mode and corner
     - r26
   * - Flat timing, every mode, slow and fast
     - no negative slack
     - passes on the signed-off and on the ECO netlists; clk_bx hold
       +0.038 ns at fast, clk_core setup +0.120 ns at slow
     - r26
   * - Timing model against flat timing (hand-off)
     - within 50 ps
     - every port group within 50 ps in func and mbist at slow and fast
       (``make handoff``)
     - r26
   * - Sign-off, trb_top
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars (30 checks, against the slice's
       views at sign-off's capacitance); after the IR ECO,
       ``signoff/trb_top_eco.toml`` SIGNOFF PASS (31, against the ECO
       slice's views)
     - r26
