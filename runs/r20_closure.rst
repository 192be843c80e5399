=====================================================
r20: both levels signed off on run r19's databases
=====================================================

Run r19's build was copied and carried on with the fixes that its sign-off
called for, on 8 threads, by the make targets of the commits named below.
The copied files' dates were set to the copy's time, so that make would not
run r19's stages again under the newer scripts. Rounds 1 to 5 of the slice
and the top's placement are r19's as built at commit 638146d.

1. Slice, a sixth round (commit baaaab6): the hold rounds repair slew and
   capacitance on the extraction first. It buffered seven nets over the 20%
   capacitance margin, ``net4607`` (``input4608``) among them, and one over
   fanout, and found no hold miss (``make slice-views``, 20 minutes with the
   views).
2. Top, built again from r19's placement against those views (commit
   33e0485 for the clock split): the tree step cut ``clkbuf_0_clk_axi_column``'s
   32 loads into four groups of eight, and the five readout entry roots' 16
   loads into two each. Three rounds as in r19 (``make top-eco``).
3. Sign-off and the own checks on that top: slice and top electrical pass,
   and the only failures were the two pending rows of the top, which nothing
   failed under any more, and flat timing at fast (below).
4. Top, a fourth round (hold on the extraction with a 60 ps margin) for that
   flat-timing miss, then sign-off and the own checks again.

Sign-off
========

Both runs read the slice views of the sixth round, from the same build.
Each was run with ``--record``, which renews ``runs/signoff.csv``.

.. list-table:: Sign-off of run r20 (worst over modes and corners)
   :header-rows: 1

   * - Figure
     - trb_slice
     - trb_top
   * - Verdict
     - ``SIGNOFF PASS`` (29 checks)
     - ``SIGNOFF PASS`` (30 checks)
   * - Setup (slow, func and mbist)
     - +0.073 ns
     - +0.249 ns
   * - Hold (fast)
     - +0.012 ns
     - +0.014 ns
   * - Placed cells
     - 20,313
     - 18,924
   * - Power-virus power, IR drop
     - 18.40 mW, 0.050% (0.60 mV)
     - 98.77 mW, 0.149% (1.79 mV)
   * - BIST run power, IR drop
     - 12.70 mW, 0.036%
     - 80.82 mW, 0.138%
   * - Die area (goal)
     - 1,576,800 um2 (1,600,000)
     - 8,203,309 um2 (8,250,000)

The top's sign-off after its third round (same placement and tree) also
passed every check but electrical, which failed only on the two pending
rows of the top that nothing failed under any more. The fourth round
inserted 73 hold buffers on 76 endpoints under its 60 ps margin; sign-off's
hold stayed at +0.014 ns, on a path that the round read above the margin.

Clocks at the tree stage (``make top-clocks``, slow):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at the top's registers
     - Skew over all registers
     - Clock cells
   * - clk_core
     - 5.036 ns
     - 0.686 ns (r17: 0.383)
     - 1,124
   * - clk_bx
     - 4.206 ns
     - 0.677 ns (r17: 0.537)
     - 212
   * - clk_axi
     - 5.065 ns
     - 0.031 ns
     - 62

The skew target of 0.35 ns is missed at clk_core and clk_bx, further than
in r17: at clk_core the registers span 4.821 to 5.508 ns, the latest being
the top's own. This run's placement, repaired with the new slew
margin, is not r17's, and the tree was not studied further.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make slice-scan-sim``, ``top-scan-sim``
     - 7 and 35 chains shift; the swapped copies fail
   * - ``make four-state``
     - passes; the copy without a reset fails
   * - ``make sram-assertion-check``
     - passes
   * - ``make cell-classes channel-widths``
     - pass; utilization 56.7% (slice) and 32.6% (top rows); channels
       39.84 and 39.90 um
   * - ``make boundary-compare``
     - passes, at most 24 ps apart
   * - ``make bist-gatesim``
     - all 20 macros pass on the final netlists; a stuck bit in macro 6
       reads BIST_FAIL 00040 alone
   * - ``make flat-timing``
     - fails: clk_bx hold -0.019 ns at fast on one endpoint in func, shift
       and mbist, ``bx_algo[50]`` into ``u_algo_buffer.bx_data_q[50]``
       (pending row ``flat_timing``)

The flat-timing miss counts the input's budget from the mean clk_bx arrival
over every register of the block (1.668 ns at fast), while the register
is clocked at 2.000 ns. The hierarchical sign-off counts from its own mean
and passes. In r19, built from the same placement with the old tree, the
path passed flat timing (clk_bx hold +0.030 ns).

Static drop
===========

``make ir-maps`` drew the drop of each level and rail from sign-off's
per-pin voltages (``doc/ir_trb_slice_VDD.png`` and the three others; the
summary with the ten worst places per rail is ``r20_ir_summary.txt``).
These are the figures before any IR ECO:

.. list-table:: Power-virus drop, typical corner
   :header-rows: 1

   * - Level, rail
     - Power
     - Drop
     - At 1.25 times the power
   * - trb_slice VDD
     - 18.40 mW
     - 0.599 mV (0.050%)
     - 0.749 mV
   * - trb_slice VSS
     - 18.40 mW
     - 0.565 mV (0.047%)
     - 0.706 mV
   * - trb_top VDD
     - 98.77 mW
     - 1.785 mV (0.149%)
     - 2.231 mV
   * - trb_top VSS
     - 98.77 mW
     - 1.635 mV (0.136%)
     - 2.044 mV

The 1.25 times figures scale the solved drop, which is linear in the current
with fixed feed voltages. Added at each slice, the top's drop there and the
slice's own worst reach at most 2.570 mV at 1.25 times the power (slice 1,
VDD), against 24 mV. In the slice the worst places lie along the top row of
the logic column (y about 1,240 um) and at the SRAM pin edges, where clock
buffers (``clkbuf_5_28_0``, ``clkbuf_5_5_0``) sit among flops; in the top
they lie in the south channel beside the slices, 450 um and more from the
feed points, at the clk_core trunk buffers.

Hand-off views
==============

``make handoff`` wrote every view from these databases into the build's
hand-off folder (127 MB; summary in ``r20_handoff_summary.txt``). Its
comparison of the top's Liberty model with flat timing at the ports passes
in func and mbist at slow and fast, with port groups at most 11 ps apart;
two to four single ports per mode and corner differ by more than 50 ps,
where a long port wire is lumped into the pin (reported, not judged). Its
GDS check first failed on one Metal2 box of net9532 that the router had
drawn twice in ``trb_top``; the writer now removes such repeats.

Not run
=======

``make signoff`` was not run again as one command at the final commit, so
the signed-off databases rest on r19's clean build plus this run's stages.
The IR ECO stage and its sign-off configurations were not run on these
databases.
