======================================================================
r56 to r58: the BIST start, the clk_axi port skew and the power window
======================================================================

Run r56 builds the main line after three changes of the top's function,
constraints and sign-off, and is the run whose figures
``runs/signoff.csv`` holds. It is ``make release ECOIR_RUN=r56
RELEASE_FLAGS=--record`` from a clean clone of commit 2e111de with an
empty build folder, on 8 threads: the steps of a release run, with each
sign-off configuration writing its records instead of comparing them
(``signoff`` refuses ``--record`` together with ``--release``). Runs r57
and r58 were development builds of the same commit with one clock setting
changed each. None of the three is a release.

The changes
===========

- **BIST start.** ``trb_bist_ctrl`` cleared CTRL[1] and entered its
  request state at the first check of a start, and cleared the reject
  bit, done and the fail bits there, while the second check could still
  reject the start when the ``clk_bx`` side answered. A start now stays
  pending until its deciding check, only the take clears the results, and
  STATUS[2] is a new ``running`` output. The top bench's BIST race phase,
  which fails ``+test=bist +seed=11`` on the old controller, passes with
  the rest of the twelve runs.
- **clk_axi port skew.** ``func`` and ``mbist`` add 0.10 ns to the
  uncertainty between ``clk_core`` and ``clk_axi`` in both directions
  (integration notes, section 4.1).
- **Power window.** The power-virus configurations count power, drop and
  the handed-over activity from ``power_window_start_ns`` to
  ``power_window_end_ns`` of ``+test=workload``.
- **Setup margin.** The top's repairs aim at +0.50 ns (``TOP_SETUP_MARGIN``),
  for sign-off's disagreement with the rounds and the IR ECO's loss seen in
  runs r51 and r55.

Run r56
=======

Every step ran, in 3 h 53 min, and every sign-off configuration passed. The one step that
failed is ``signoff-checks``, on ``make spare-distance`` at the top (below).
``make release`` steps, from ``build/release/steps.txt``:

============================  ======  =========
Step                          Status  Minutes
============================  ======  =========
slice-views                   0       47
signoff-slice                 0       13
slice-ecoir-views             0       27
signoff-slice-eco             0       17
slice-metal-eco               0       28
signoff-slice-rehearsal       0       13
top-views                     0       71
signoff-top                   0       25
top-eco-ir                    0       5
signoff-top-eco               0       31
top-metal-eco                 0       7
signoff-top-rehearsal         0       29
signoff-bist                  0       9
signoff-checks                2       39
metal-eco-layers (both)       0       4, 48
eco-ir-after                  0       30
============================  ======  =========

The sign-off figures, from ``scripts/release_figures.py``:

===================  =========  ============  ==============  ===============  ==========
Configuration        Checks     Setup (ns)    Hold (ns)       Power (mW)       Worst drop
===================  =========  ============  ==============  ===============  ==========
``trb_slice``        28 PASS    +0.640        +0.019          21.13            0.811 mV VDD
``trb_slice_eco``    29 PASS    +0.640        +0.019          21.12            0.377 mV VSS
``trb_top``          29 PASS    +0.238        +0.065          110.41           5.76 mV VDD
``trb_top_eco``      30 PASS    +0.234        +0.065          110.42           4.09 mV VDD
``trb_slice_reh.``   29 PASS    +0.640        +0.019          21.12            0.377 mV VSS
``trb_top_reh.``     30 PASS    +0.026        +0.065          110.41           4.09 mV VDD
===================  =========  ============  ==============  ===============  ==========

``record`` is not applicable in each (its figures were written), and
``lock`` is not applicable in a clone outside the project's workspace.
The slice is laid out exactly as in run r50 (setup +0.640 ns, hold
+0.019 ns), so its power shows the window alone: 20.92 mW over the whole
run in r50 and 21.13 mW over the window in r56. The top draws 110.41 mW
over the window (r50: 107.82 mW over the whole run, on another layout).
The BIST runs draw 16.69 mW (slice) and 83.56 mW (top).

Power-virus drop, in mV, before and after each level's IR ECO, with the
top fed at its six taps:

=========  ==========  ==========  ==========  ==========
Rail       Top         Top, ECO    Slice       Slice, ECO
=========  ==========  ==========  ==========  ==========
VDD        5.76        4.09        0.811       0.371
VSS        5.38        3.43        0.422       0.377
=========  ==========  ==========  ==========  ==========

Each is under its level's share of the 24 mV (15 mV and 9 mV, at 1.25
times the power: 7.20 mV and 1.01 mV for the routed top and slice on
VDD).

The clk_axi port skew
---------------------

With 0.150 ns of hold uncertainty between the two clocks, the worst
``clk_core`` to ``clk_axi`` hold path at fast is ``event_count[31]`` to
``axi_rdata[31]`` at +0.108 ns (sign-off's report of ``trb_top``), and the
worst setup path between them is the core's synchronized reset into
``axi_rdata`` at +2.674 ns at slow. Flat timing passes in every mode and
corner (``clk_axi`` hold +0.108 ns at fast).

The top's clocks
----------------

``make top-clocks-routed TOP_CLOCKS_VARIANT=eco2``, slow corner unless
noted, in ns:

===============================================  ==========  =====================
Figure                                           Target      r56 (release 1.3)
===============================================  ==========  =====================
``clk_core`` trunk, port to farthest slice pin   2.00        1.283 (1.386)
``clk_core`` spread, slow / fast                 0.35        0.334 / 0.230
                                                             (0.463 / 0.324)
``clk_bx`` spread, slow / fast                   0.35        0.507 / 0.224
                                                             (0.296 / 0.199)
``clk_axi`` spread, slow / fast                  0.35        0.067 / 0.035
``clk_core`` mean at the top's flip-flops        3.60        2.480 (2.507)
``clk_axi`` less ``clk_core``, slow / fast       ±0.10       +0.035 / +0.053
``clk_core`` SRAM pins from designed offsets     ±0.10       +0.029 / -0.030
``clk_bx`` SRAM pins from designed offsets       ±0.10       -0.167 / -0.102
                                                             (-0.096 / -0.062)
===============================================  ==========  =====================

``clk_core`` meets 0.35 ns for the first time: its column came out of the
tree stage at -0.080 ns from the slices against an aim of -0.080 ns, and
the routed rounds read -0.025 and -0.027 ns. ``clk_bx`` does not. Its
column left the tree stage at 0.000 ns and the routed rounds read it
+0.117 and +0.163 ns late, as in runs r51 to r55, with one ``buf_2`` in its
delay line. The slices' ``clk_bx`` pins spread from 1.307 to 1.461 ns,
and the latest of the top's own ``clk_bx`` flip-flops hang alone on leaf
buffers that the tree stage gives registers on inner tree nets:

=============================  ====================  ==========  ==============================
Leaf buffer                    At (um)               Arrival     Register
=============================  ====================  ==========  ==============================
``clkbuf_leaf_top_11``         (46, 1065)            2.675       ``u_busy_ctrl.trg_warning``
``clkbuf_leaf_top_17``         (906, 151)            2.648       ``spare_5_13_sdfrbpq_1``
``clkbuf_leaf_40_clk_bx_...``  (759, 1254)           2.566       accept FIFO entry 1, a spare
=============================  ====================  ==========  ==============================

The ``clk_core`` node ``clkbuf_1_0__f_clk_core_column`` still drives nine
loads against the Liberty fan-out of 8 in the flow's routed report.

Setup
-----

The top's ``func`` setup at slow is +0.238 ns at sign-off against the
+0.40 ns of design review T3 (release 1.3: +0.627 ns), on
``g_bank[0].pin_data[4]`` to ``fragment_left[4]`` in the derandomizer:
launch at 2.572 ns behind bank 0's pin gate and a 0.32 ns
``dlygate4sd1_1`` pad, capture at 2.402 ns, 0.812 ns from the launching
register into 200 fF. The routed rounds' own reads were optimistic:

==========================================  ===============  ============
Point                                       Setup (ns)       Hold (ns)
==========================================  ===============  ============
round 1, start, extracted                   +0.115           -0.122
round 1, end, its own read                  +0.183           +0.060
round 2, start, extracted                   -0.124           +0.042
round 2, after the clock trims              +0.101
round 2, end, its own read                  +0.509           +0.061
sign-off, routed top                        +0.238           +0.065
sign-off, IR ECO database                   +0.234           +0.065
==========================================  ===============  ============

Round 2's sizing read +0.509 ns with 36 changed nets partly extracted,
and the routed database kept +0.238 ns. In run r55 the last round's read
and sign-off lay 1 ps apart. The gap of r56 is not yet explained by a
trace of each changed net.

Release bars
------------

Once the records were committed, ``make release-signoff`` ran the six
configurations on r56's build at commit 76bacbe (flow as 2e111de, records
r56's) with ``--release``. All six gave SIGNOFF PASS, with ``record``
compared: ``trb_slice`` 29 checks, ``trb_slice_eco`` and
``trb_slice_rehearsal`` 30, ``trb_top`` 30, ``trb_top_eco`` and
``trb_top_rehearsal`` 31.

Own checks
----------

Scan shift through every chain, four-state, the SRAM and staging
assertion checks, cell classes, channel widths, flat timing in every mode
and corner and the boundary comparison passed. ``make spare-distance``
failed at the top, on the placed and on the final database: 2 of 2,678
flip-flops lie over 150 um from a cluster, the worst
``u_event_side.u_algo_buffer.bx_data_q[2]`` at 339.6 um, 1 over 300 um from
a full cluster. The spare stage warned at placement:

::

   [WARNING FLW-0966] spares: registers at (607.5, 1312.5) um lie 155.0 um from the nearest legal site
   [WARNING FLW-0966] spares: registers at (102.5, 1312.5) um lie 335.0 um from the nearest legal site
   [INFO FLW-0963] Spares: 29 clusters, 11 of them full, 286 cells (17 flip-flops) and 131 ties; 2678 flip-flops served, 383 in pin channels

Run r50's top had 31 clusters and met the rule. The slice met it (worst
147.8 um).

Runs r57 and r58
================

Run r57 was r56 with ``clk_core``'s column lead at 0.04 ns and its delay
line at 0.10 ns (run r53's). Its tree stage laid the column at -0.041 ns
against an aim of -0.040 ns, and its first routed round read ``clk_core``
at -0.030 ns and ``clk_bx`` at +0.160 ns, no better than r56 on either. It
was stopped in its first routed round to free the cores for r58.

Run r58 is r56 with ``clk_bx``'s delay line at 0.50 ns (commit 814b96a,
run r54's line), from a clean clone. Its placement is r56's, so its spare
distance misses the same way. Its tree stage laid ``clk_bx``'s column
0.068 ns early with two delay cells. The first routed round read it
0.032 ns early and the second 0.160 ns late again, and the routed clock
report gives:

===============================================  ==========  ==========  ==========
Figure (slow / fast)                             Target      r56         r58
===============================================  ==========  ==========  ==========
``clk_core`` spread                              0.35        0.334 /     0.299 /
                                                             0.230       0.201
``clk_bx`` spread                                0.35        0.507 /     0.487 /
                                                             0.224       0.237
``clk_bx`` SRAM pins from designed offsets       ±0.10       -0.167 /    -0.185 /
                                                             -0.102      -0.116
``clk_axi`` less ``clk_core``                    ±0.10       +0.035      +0.000
Sign-off ``func`` setup / hold (``trb_top``)     +0.40 / 0   +0.238 /    +0.410 /
                                                             +0.065      +0.063
===============================================  ==========  ==========  ==========

The line did not hold ``clk_bx``'s column in place: the top's latest
``clk_bx`` flip-flop still arrives at 2.721 ns against the slices' 2.522 ns.
``trb_top`` failed sign-off on ``electrical``, one pin over its
capacitance:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_event_side.u_bist.check_expect$_SDFF_PN0_/Q 314.2 fF (at most 300)

Its setup met +0.40 ns where r56's did not, on the same placement, so the
setup loss of r56 comes from the tree and the routed rounds, not from the
placement. Run r58 was stopped after the top's sign-off, and its flow is
not in the main line (reverted in the commit after 814b96a).

What is left
============

- ``clk_bx``: the latest flip-flops are single registers on leaf buffers of
  inner tree nets and the slices' pins spread 0.15 ns. Neither the column's
  lead (r53), its line (r54, r58) nor its place is the cause of the last
  0.15 ns, and the next attempt should hang such registers on the nearest
  leaf of their domain.
- Setup: the routed rounds' reads on estimates of changed nets lay up to
  0.27 ns from the extraction in r56 and 1 ps in r55; tracing the changed
  nets of r56's round 2 is the next step.
- The top's spare stage needs a legal site within 150 um of registers on
  the column's north edge.
