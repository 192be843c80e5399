======================================================
r41: release run of 1.3 from a clean checkout, passing
======================================================

``make release ECOIR_RUN=r41`` ran as one command on a fresh clone of
commit 85da560, with an empty build folder, on 8 threads::

    git clone <repository> trb && cd trb && git checkout 85da560 && make release ECOIR_RUN=r41

It took 2 h 21 min (00:36:56 to 02:58:09) and ended with ``make release:
every step passed`` (exit 0). For its first 18 minutes ``.ci/run`` ran
beside it on a clean clone of the same commit with an empty HOME, and
passed. The commit holds the slice's figures of run r30 and the top's of
run r40 in ``runs/signoff.csv``, and sign-off's ``record`` check passed on
every configuration: the run reproduced them. The top's clock report on
the last routed round equals run r40's line for line.

Steps
=====

The step list that ``make release`` writes gives the following times.

.. list-table:: Steps of run r41
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Exit
   * - slice-views (the slice to GDS, two rounds, views)
     - 00:36
     - 48
     - 0
   * - signoff-slice
     - 01:24
     - 4
     - 0
   * - slice-ecoir-views
     - 01:28
     - 15
     - 0
   * - signoff-slice-eco
     - 01:44
     - 4
     - 0
   * - top-views (the top to GDS, two rounds, views)
     - 01:24
     - 40
     - 0
   * - signoff-top
     - 02:04
     - 9
     - 0
   * - top-eco-ir
     - 02:13
     - 3
     - 0
   * - signoff-bist
     - 02:13
     - 5
     - 0
   * - signoff-top-eco
     - 02:16
     - 10
     - 0
   * - signoff-checks
     - 02:18
     - 22
     - 0
   * - eco-ir-after (maps, ECO checks, before and after record, hand-off)
     - 02:40
     - 17
     - 0

The slice's flow took 48 minutes against 36 in run r37, with CI beside it.

Sign-off
========

.. list-table:: Sign-off of run r41 (``--release``)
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
     - +0.627 ns, +0.063 ns
     - 106.92 mW; 5.45 mV (VDD)
   * - ``trb_top_eco``
     - SIGNOFF PASS, 31 checks
     - +0.625 ns, +0.063 ns
     - 106.94 mW; 3.72 mV (VDD)

The BIST runs (``--only power,ir``) draw 16.43 mW in the slice and
82.53 mW at the top. The main figures are in ``r41_release_figures.txt``
(``scripts/release_figures.py`` on the run's reports) and the worst paths
in ``r41_paths.txt`` (``make release-paths``). The slice's figures equal
run r37's. The top's worst ``func`` setup path at slow on the routed
database is release 1.2's, 0.19 ns better: its capture clock comes
0.187 ns before its launch clock where it came 0.313 ns before, and its
data path takes 7.458 ns against 7.660 ns::

    trb_top func setup at slow_1p08V_125C, 3 worst endpoints
      worst +0.6276 ns, sign-off +0.6272 ns: agrees (+0.4 ps)
      1. slack +0.6276 ns  group clk_core
         from u_accept_fifo.rd_bin[0]$_SDFFE_PN0P_
         to   u_broadcast.lost_gap[31]$_SDFFE_PN0P_
         launch clock arrival 2.5254 ns (edge 0.0000 + 2.5254), capture clock arrival 11.0333 ns (edge 8.6950 + 2.3383), skew -0.1871
         data path 7.4578 ns: cells 7.4111 ns (44 arcs), wires 0.0467 ns

On the IR ECO database the worst is ``ro_ready`` into the readout's clock
gate at +0.625 ns.

The top's clocks
================

The top's clock report (``flow/trb_top/clocks.tcl``) on the last routed
round, with that round's extraction at sign-off's capacitance, against
release 1.2's run r37 read the same way. Slow / fast in ns.

.. list-table:: Top clocks, r37 and r41
   :header-rows: 1

   * - Figure
     - Target
     - r37
     - r41
   * - Trunk, port to farthest slice pin, slow
     - 2.00
     - 2.473
     - 1.386
   * - ``clk_core`` spread, every flip-flop
     - 0.35
     - 0.916 / 0.411
     - 0.463 / 0.324
   * - ``clk_bx`` spread
     - 0.35
     - 0.303 / 0.158
     - 0.296 / 0.199
   * - ``clk_axi`` spread
     - 0.35
     - 0.027 / 0.022
     - 0.037 / 0.022
   * - ``clk_core`` mean at the top's flip-flops, slow
     - 3.60
     - 3.982
     - 2.507
   * - ``clk_axi`` less ``clk_core``, mean
     - ±0.10
     - -0.235 / -0.117
     - -0.007 / -0.013
   * - ``clk_core`` SRAM pins from designed offset
     - ±0.10
     - -0.077 / -0.059
     - -0.045 / -0.062
   * - ``clk_bx`` SRAM pins from designed offset
     - ±0.10
     - +0.058 / +0.020
     - -0.096 / -0.062

From the report::

    clock     corner    top     min    mean     max    slices    mean     max       all     max  spread
    clk_core  slow    2501   2.346   2.507   2.758     2.375   2.578   2.809     2.346   2.809   0.463
    clk_core  fast    2501   1.131   1.191   1.291     1.231   1.327   1.454     1.131   1.454   0.324
    clk_bx    slow     437   2.346   2.389   2.589     2.322   2.466   2.617     2.322   2.617   0.296

``clk_core`` misses its spread at slow alone. The slices' flip-flops span
0.434 ns by themselves (0.374 ns inside a slice, 0.078 ns between the four
pins), and the top's lie inside that range. The design of the distribution
and the three runs that led to it are in ``r38_top_clock_attempts.rst``.

The top against release 1.2
===========================

.. list-table:: The top's figures, r37 and r41
   :header-rows: 1

   * - Figure
     - r37
     - r41
   * - ``func`` setup at slow, routed / IR ECO
     - +0.437 / +0.437 ns
     - +0.627 / +0.625 ns
   * - hold at fast
     - +0.062 ns
     - +0.063 ns
   * - Flat timing, ``func`` setup at slow / hold at fast
     - +0.437 / +0.022 ns
     - +0.594 / +0.022 ns
   * - Power under the power virus / clock power
     - 107.79 / 7.13 mW
     - 106.92 / 6.32 mW
   * - BIST run power
     - 83.33 mW
     - 82.53 mW
   * - Worst drop, VDD / VSS, routed
     - 6.08 / 5.59 mV
     - 5.45 / 5.41 mV
   * - Worst drop, VDD / VSS, IR ECO
     - 4.29 / 3.45 mV
     - 3.72 / 3.40 mV
   * - Routed cells / column utilization
     - 19,143 / 55.2%
     - 18,930 / 54.7%
   * - Standard-cell area
     - 359,219 um2
     - 355,216 um2

The routed top's worst drop lies at the column's clock buffers north of
derandomizer bank 0 on both rails (``clkbuf_4_1_0_clk_core_column_regs``
at x = 268, y = 518 um on VDD, ``clkload204`` at x = 263, y = 522 um on
VSS). The IR ECO, which moves no clock buffer, takes VDD to 3.72 mV at
``fanout9555`` (x = 504, y = 578 um) and VSS to 3.40 mV at the same
``clkload204``. The ECO's own record
(``r41_ir_eco_report.txt``) reads the ten worst places before it again
after it, each 1.71 to 1.89 mV lower on VDD, with no cell added, removed,
resized or moved at the top, and the summed slice and top drop at 1.25
times the power falls from 6.640 to 4.739 mV against 24 mV.

What the run leaves open
========================

- T5: ``clk_core`` spreads 0.463 ns over every flip-flop at slow against
  0.35 ns (``signoff/pending``, ``top_clock_skew``).
- T4: the slice's ``clk_core`` spread, 0.374 ns against 0.20 ns
  (``slice_clock_spread``).
- One column clock buffer drives nine loads against the Liberty default
  fan-out of 8 (``top_clock_fanout``); sign-off's electrical check passes.
- The mutant survivors of release 1.1 (top 91, slice 9) stand as the
  README's open list gives them.
