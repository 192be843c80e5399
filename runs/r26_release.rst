======================================================
r26: release run of 1.1 from a clean checkout, passing
======================================================

``make release ECOIR_RUN=r26`` ran as one command on a fresh clone of
commit 8aadc10, with an empty build folder, on 8 threads::

    git clone <repository> trb && cd trb && make release ECOIR_RUN=r26

It runs the steps of ``make signoff`` and ``make eco-ir`` with the release
bars (``signoff run --release``) on ``trb_slice``, ``trb_top`` and both ECO
configurations. It took 3 h 27 min (07:09:34 to 10:37:03) and ended with
``make release: every step passed`` (exit 0). For its first 80 minutes the
rehearsal r25 (then stopped) and a bench session ran beside it, on 15
cores.
The commit changes no logic and no layout input against release 1.0: it
carries the window reader's assertion fix (review item V2), the top's
BIST configuration written from the slice's BIST run and the column's own
utilization (V5), the staging assertion check, the path report (V4) and
the slice bench's abort sweep.

Steps
=====

The step list that ``make release`` writes (``build/release/steps.txt``)
gives the following times.

.. list-table:: Steps of run r26
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Exit
   * - slice-views (the slice to GDS, seven rounds, views)
     - 07:09
     - 112
     - 0
   * - signoff-slice
     - 09:01
     - 4
     - 0
   * - slice-ecoir-views (the slice's IR round and its views)
     - 09:05
     - 14
     - 0
   * - signoff-slice-eco
     - 09:18
     - 4
     - 0
   * - top-views (the top to GDS, four rounds, views)
     - 09:01
     - 41
     - 0
   * - signoff-top
     - 09:42
     - 9
     - 0
   * - top-eco-ir
     - 09:52
     - 3
     - 0
   * - signoff-bist
     - 09:52
     - 5
     - 0
   * - signoff-top-eco
     - 09:54
     - 10
     - 0
   * - signoff-checks
     - 09:57
     - 23
     - 0
   * - eco-ir-after (IR maps, checks on the ECO netlists, record, hand-off)
     - 10:20
     - 17
     - 0

The synthesized netlists are byte for byte those of release 1.0, as the
rehearsal r25 at 5577a20 built them (slice ``1_2_yosys.v`` sha1 a49dab83,
top 5777b4b1). The slice's seventh round read setup at -0.088 ns on the
extraction and took it to +0.120 ns, as in r24.

Sign-off
========

The figures below come from the four sign-off reports
(``runs/r26_release_figures.txt``, written by
``scripts/release_figures.py``). Each configuration gave ``SIGNOFF PASS``
with the release bars.

.. list-table:: Sign-off of run r26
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

Against r24 only the slice's wire length moved (1,795,250 against
1,795,248 um, two vias fewer). The mutants check at the release bars
counts the design's own bench alone: the top 30 of 30 and 19 of 20 in
control logic (survivor 91), the slice 28 of 30 and 20 of 20 (survivors 9
and 27). Coverage is 99.2% of lines and 98.7% of branches at the top,
99.4% and 99.4% in the slice.

The slice's BIST run draws 14.29 mW. The top's BIST check, now configured
from that report (``trb_slice at 14.2862 mW``), draws 75.31 mW (80.85 mW
in r24 with the estimate of 15.67 mW a slice), with a drop of 1.58 mV on
VDD and 1.45 mV on VSS. The slice's BIST drop is 0.459 mV (VDD) and
0.895 mV (VSS).

Own checks
==========

Every own check passed. Scan shift passed through the slice's 7 and the
top's 35 chains, and each copy with two chains swapped failed. The
four-state simulation passed and failed without resets (300 unknown
samples). The SRAM wrappers' assertion check passed, and the window
reader's (new in this release) passed the slice's abort and full runs
with ``staging_latency`` quiet and fired it on the planted late staging.
Channel widths are 39.84 um between slices and 39.90 um in the south
channel. Flat timing passed in every mode at slow and fast on the
signed-off and on the ECO netlists, with clk_bx hold +0.038 ns at fast and
clk_core setup +0.120 ns at slow. The boundary comparison put every port
group within 32 ps, and the hand-off's timing model agreed with flat
timing within 50 ps in every judged group.

Cells by class now split the top at the west edge of slice 0:

.. list-table:: Top column and channels, routed (run r26)
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Rows left to cells (um2)
     - Utilization
   * - Column
     - 16,537
     - 329,533
     - 608,330
     - 54.2%
   * - Channels
     - 2,551
     - 24,202
     - 455,683
     - 5.3%

The same script on the run's placed and clock-tree databases gives the
column 48.1% (14,524 cells) and 53.2% (16,059 cells).

Timing paths
============

``make release-paths ECOIR_RUN=r26`` ran on the run's build after it
ended and wrote ``runs/r26_paths.txt``. An sta session for each level,
mode and corner reads the netlist and extraction of the level's sign-off
run; every worst slack agrees with sign-off's within 4.5 ps, the top's
``ro_ready`` paths being the farthest, where sign-off refers the port's
input budget to a clock arrival 4.5 ps later. The tables give the paths,
and the line after each says what limits it. Arrivals are at the launch
and capture clock pins, in ns, including the clock edge.

.. list-table:: trb_slice, worst paths of run r26
   :header-rows: 1

   * - Check
     - Start to end
     - Slack
     - Launch / capture
     - Cells / wires
   * - func setup, slow
     - ``u_reader.head`` to ``u_formatter.pick_low[15]``
     - +0.120
     - 2.198 / 10.751
     - 7.613 / 0.304
   * - func setup, slow
     - ``u_reader.head`` to ``u_formatter.pick_low[22]``
     - +0.257
     - 2.198 / 10.760
     - 7.539 / 0.204
   * - func setup, slow
     - ``u_fragment_fifo.rd_ptr[1]`` to ``u_chain.dn_data[18]``
     - +0.280
     - 2.203 / 10.694
     - 7.591 / 0.182
   * - func hold, fast
     - ``u_buffer.bx_data_q[50]`` to lane 1 macro ``A_DIN[18]``
     - +0.055
     - 0.522 / 0.467
     - 0.349 / 0.023
   * - func hold, fast
     - ``u_fragment_fifo.g_entry[6].word[1]`` to ``g_entry[3].word[6]`` (SCD)
     - +0.060
     - 0.838 / 0.976
     - 0.132 / 0.001
   * - func hold, fast
     - ``u_fragment_fifo.g_entry[6].word[38]`` to ``g_entry[9].word[48]`` (SCD)
     - +0.061
     - 0.835 / 0.969
     - 0.130 / 0.000
   * - shift setup, slow
     - ``bx_wen`` to lane 0 macro ``A_MEN``
     - +23.691
     - 1.380 / 41.021
     - 1.793 / 0.097
   * - shift hold, fast
     - as func hold, first path
     - +0.055
     - 0.522 / 0.467
     - 0.349 / 0.023
   * - mbist setup and hold
     - as func, first paths
     - +0.120 / +0.055
     -
     -

- The staging head's select ``u_reader.head`` fans out through nine
  single- and double-strength fanout buffers (4.2 ns) to the multiplexers
  of the 28 staged objects that the formatter picks from, and the capture
  clock arrives 0.14 ns before the launch clock. Wires are 4% of the
  path.
- The same select tree reaches ``pick_low[22]`` through a ``nand3_1`` that
  takes 1.57 ns to drive its load.
- The fragment FIFO's read pointer drives the read multiplexer in front
  of the chain's output register through a fanout tree of ``buf_1``
  cells (0.74 ns for the slowest).
- Hold into the latency buffer's ``A_DIN`` is bound by the macro's hold
  requirement at fast, with one buffer and a capture clock 55 ps early.
- The scan hops inside the fragment FIFO (Q straight to the next flop's
  SCD) see a capture clock 0.13 ns late against a 0.13 ns data path.
- In shift, ``bx_wen`` at its input budget reaches the macros' enable with
  23.7 ns to spare at the 40 ns shift period.

.. list-table:: trb_top, worst paths of run r26
   :header-rows: 1

   * - Check
     - Start to end
     - Slack
     - Launch / capture
     - Cells / wires
   * - func setup, slow
     - ``ro_ready`` to ``u_readout.ro_data[19]``
     - +0.239
     - 4.911 / 13.060
     - 3.618 / 0.146
   * - func setup, slow
     - ``ro_ready`` to ``u_readout.ro_data[35]``
     - +0.255
     - 4.911 / 13.062
     - 3.603 / 0.146
   * - func setup, slow
     - ``ro_ready`` to ``u_readout.ro_data[33]``
     - +0.271
     - 4.911 / 13.061
     - 3.578 / 0.146
   * - func hold, fast
     - ``u_algo_buffer.bx_data_q[22]`` to algorithm macro 0
     - +0.038
     - 1.584 / 1.505
     - 0.263 / 0.002
   * - func hold, fast
     - ``u_algo_buffer.bx_data_q[16]`` to algorithm macro 0
     - +0.048
     - 1.580 / 1.505
     - 0.276 / 0.004
   * - func hold, fast
     - ``trg_bx[2]`` to ``u_accept_fifo.entry[1][23]``
     - +0.055
     - 1.551 / 1.694
     - 0.149 / 0.001
   * - shift setup, slow
     - ``u_accept_fifo.entry[0][33]`` to ``u_broadcast.lost_gap[31]``
     - +0.939
     - data path alone, bound 8.695
     - 7.345 / 0.041
   * - shift hold, fast
     - as func hold, first path
     - +0.038
     - 1.584 / 1.505
     - 0.263 / 0.002
   * - mbist setup and hold
     - as func, first paths
     - +0.239 / +0.038
     -
     -

- ``ro_ready`` enters 3.5 ns after the column's clock (its input budget)
  and enables the output register and the prefetch read directly, as the
  specification requires. The resizer drove those enables through a chain
  of six buffers (2.1 ns), and the output register's clock arrives 0.55 ns
  before that of the budget's reference register, which sits behind the
  derandomizer's hold gate.
- Hold into the algorithm buffer's macros is bound by the macro's hold
  requirement at fast, with one buffer after the input register and a
  capture clock 79 ps early.
- ``trg_bx`` at its input hold budget reaches the accept FIFO through four
  cell arcs with the capture clock 0.14 ns late.
- In shift, every clock runs at 40 ns, so the worst path is the crossing
  from the accept FIFO to the broadcast's lost-gap count, timed as data
  path alone against 8.695 ns (45 cell arcs).

After the run, on its build
===========================

``make top-clocks``, ``make top-timing`` and ``make slice-report`` ran on
the run's build (with ``top_SLICE_DEP=``; every flow stage was up to date).
Skew over all registers at the tree stage at slow is 0.468 ns on clk_core,
0.690 ns on clk_bx and 0.037 ns on clk_axi, against the review's 0.35 ns,
and the clock-pin slew at most 0.128 ns. The placed WNS at slow (ideal
clocks) is 0.000 ns in the slice and +0.850 ns on clk_core in the top.

What was seen and left
======================

- Mutant 91 at the top and mutants 9 and 27 in the slice survive, for the
  reasons in review items V1 and V3.
- The top's IR ECO did not lower its worst place (1.78 mV on VDD).
- The top's skew target of 0.35 ns is missed (``signoff/pending``).
- The top column is at 54.2% routed against 52%.
- The path report agrees with sign-off within 4.5 ps, not exactly, on the
  top's ``ro_ready`` paths; its bound is 5 ps.
