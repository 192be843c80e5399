==============================================================
r51 to r55: the top's clocks with the spares, read and rebuilt
==============================================================

The top's clock figures of design review T5 had not been read on runs r49
and r50. Read on run r50's last routed round, they fall below release
1.3's on ``clk_core`` and miss the 0.35 ns spread on ``clk_bx``, which
release 1.3 met. Runs r51 to r55 are development builds of the top from
run r50's placed top and signed-off slice (the slice, its views and the
top's placement unchanged; the top from its tree stage on), 8 threads,
each with a change of the tree stage, judged on the routed clock report
and, for r51, r54 and r55, the top's sign-off. None of them is a release.
r55's change, which keeps the tree stage's late leaves off clock gates,
is in the main line since it improved both clock figures and kept every
sign-off figure; the others are not, since each missed a target that r50
meets.

Every clock figure below is the top's clock report
(``flow/trb_top/clocks.tcl``, ``make top-clocks-routed
TOP_CLOCKS_VARIANT=eco2``) on the last routed round's database with that
round's extraction at sign-off's capacitance, in ns. Spread is over every
flip-flop of the clock, the slices' included.

Run r50's clocks
================

.. list-table:: Top clocks at slow, r41 (release 1.3) and r50
   :header-rows: 1

   * - Figure
     - Target
     - r41
     - r50
   * - ``clk_core`` trunk, port to farthest slice pin
     - 2.00
     - 1.386
     - 1.367
   * - ``clk_core`` top flip-flops, min / mean / max
     -
     - 2.346 / 2.507 / 2.758
     - 2.491 / 2.668 / 3.025
   * - ``clk_core`` spread, slow / fast
     - 0.35
     - 0.463 / 0.324
     - 0.632 / 0.256
   * - ``clk_bx`` slice pins
     -
     - 1.410 to 1.501
     - 1.254 to 1.291
   * - ``clk_bx`` top flip-flops, min / max; slices' flip-flops, min / max
     -
     - 2.346 / 2.589; 2.322 / 2.617
     - 2.321 / 2.596; 2.165 / 2.405
   * - ``clk_bx`` spread, slow / fast
     - 0.35
     - 0.296 / 0.199
     - 0.431 / 0.134
   * - ``clk_axi`` spread, slow / fast
     - 0.35
     - 0.037 / 0.022
     - 0.039 / 0.019
   * - ``clk_core`` mean at the top's flip-flops
     - 3.60
     - 2.507
     - 2.668
   * - ``clk_axi`` less ``clk_core``, mean, slow / fast
     - ±0.10
     - -0.007 / -0.013
     - -0.023 / -0.015
   * - SRAM pins from designed offset, ``clk_core``, slow / fast
     - ±0.10
     - -0.045 / -0.062
     - -0.051 / -0.060
   * - SRAM pins from designed offset, ``clk_bx``, slow / fast
     - ±0.10
     - -0.096 / -0.062
     - +0.021 / -0.008

Two causes were found in the tree stage's log and the databases.

- **The spare flip-flops among the tree builder's sinks.** Run r50's
  column tree laid 35 leaf buffers for registers on inner tree nets and
  found 87 late leaves (r41: 68), and its ``clk_core`` column ended
  0.148 ns late of the slices against 0.080 ns early, with the split at
  its limit (column path 3,158 um shorter than a slice's; r41 1,372 um).
  Its first routed round read the column 0.194 ns (``clk_core``) and
  0.158 ns (``clk_bx``) late of the slices (r41: -0.011 and +0.008 ns),
  and the domains' means of ``clk_core`` 0.394 ns apart (r41: 0.203).
  Late columns are what the routed trims cannot mend: they add delay.
  The spares of ``clk_bx`` were among its latest flip-flops
  (``spare_24_13_sdfrbpq_1`` at 2.596 ns).
- **Late leaves moved onto a clock gate.** The tree stage moves a leaf
  whose registers arrive more than 0.15 ns after their clock's mean one
  level up the tree, onto its parent's net. In r50 six leaves of readout
  entry 0 moved onto the net of the entry's clock gate, an
  ``sg13g2_slgcp_1``, which then drove eight ``buf_8`` inputs over 341 um
  at a slew of 0.990 ns on the routed slow corner; the entry's 65
  registers arrived at 3.02 ns, the top's latest (r41: entry 0's gate
  drove two loads over 103 um at 0.215 ns, and no gate drove more than
  two). Entry 3's gate drove four.

The first cause was seen at the tree stage of runs r49 and r50 before,
and the change that takes the spares off the tree builder's nets (3719dc5)
was taken out again (47f1e57) because no run had built it and r50 met
the sign-off targets; the clock report was not read then.

Runs r51 to r55
===============

- **r51**: 3719dc5 again (``cts_macros.tcl`` takes the 17 spare
  flip-flops off their clock nets ahead of the tree builder, and
  ``cts.tcl`` puts each on the nearest leaf of its domain with fewer than
  eight loads, all registers, once the tree is built), and the late-leaf
  step moves a leaf only onto a net that a buffer drives.
- **r52**: r51 with ``TOP_COLUMN_LEAD`` of ``clk_core`` 0.00 and
  ``clk_bx`` 0.12 ns; stopped after the tree stage, where ``clk_core``'s
  column came out as in r51 (below) and ``clk_bx``'s at -0.123 ns against
  -0.120 ns.
- **r53**: r52 with ``clk_core``'s lead at 0.04 ns and its
  ``TOP_COLUMN_LINE`` at 0.10 ns.
- **r54**: r51 with ``clk_bx``'s ``TOP_COLUMN_LINE`` at 0.50 ns, so that
  its delay line holds delay gates that the routed trims can swap for
  buffers (r51's line was two ``buf_2``).
- **r55**: r50's flow (the spares among the tree builder's sinks) with the
  late-leaf step alone keeping leaves off clock gates.

In r51 the tree stage laid 29 leaf buffers for registers on inner tree
nets, found 86 late leaves and moved 23 (r41: 23), padded ``clk_core``'s
domains to 0.169 ns apart (r50: 0.416), and put all 17 spare flip-flops on
leaves. No clock gate drives more than two loads on its routed database.
But ``clk_core``'s column came out 0.166 ns early against 0.080 ns: the
first trim aims at the lead plus the line (0.33 ns), which lay beyond the
split's limit, no delay cell fitted the 0.086 ns left, and the last trim
started from a split length past the limit and could not bring it back
(as ``cts.tcl`` and ``trunk_lead`` in ``clock_trunk.tcl`` read; not traced
in a run).
Its routed rounds read ``clk_core``'s column 0.140 and 0.125 ns early and
``clk_bx``'s 0.141 and 0.123 ns late. r53 keeps the first aim within the
split's limit (0.14 ns) and lays ``clk_bx``'s column 0.12 ns early; at its
tree stage ``clk_core``'s column came out at -0.039 ns against -0.040 ns
and ``clk_bx``'s at -0.123 ns against -0.120 ns.

Results
=======

.. list-table:: Top clocks at slow (fast where given), routed, and setup
   :header-rows: 1

   * - Figure
     - Target
     - r50
     - r51
     - r53
     - r54
     - r55
   * - Column range from the slices' at the tree stage, ``clk_core`` / ``clk_bx``
     - 
     - +0.148 / +0.003
     - -0.166 / -0.004
     - -0.039 / -0.123
     - -0.166 / +0.001
     - -0.148 / +0.003
   * - The same on the routed rounds 1 and 2, ``clk_core``
     - 
     - +0.194, +0.195
     - -0.140, -0.125
     - -0.114, -0.009
     - -0.338, -0.337
     - -0.184, -0.196
   * - The same on the routed rounds 1 and 2, ``clk_bx``
     - 
     - +0.158, +0.162
     - +0.141, +0.123
     - +0.162, +0.152
     - +0.005, +0.067
     - +0.139, +0.134
   * - ``clk_core`` slice pins
     - 
     - 1.272 to 1.367
     - 1.221 to 1.300
     - 1.291 to 1.316
     - 1.343 to 1.544
     - 1.196 to 1.265
   * - ``clk_core`` top flip-flops, min / max
     - 
     - 2.491 / 3.025
     - 2.166 / 2.578
     - 2.350 / 2.709
     - 2.222 / 2.499
     - 2.130 / 2.439
   * - ``clk_core`` spread, slow / fast
     - 0.35
     - 0.632 / 0.256
     - 0.496 / 0.365
     - 0.359 / 0.264
     - 0.683 / 0.472
     - 0.497 / 0.335
   * - ``clk_bx`` spread, slow / fast
     - 0.35
     - 0.431 / 0.134
     - 0.413 / 0.185
     - 0.412 / 0.164
     - 0.351 / 0.225
     - 0.368 / 0.125
   * - ``clk_axi`` less ``clk_core``, mean, slow
     - ±0.10
     - -0.023
     - +0.013
     - -0.149
     - +0.007
     - -0.063
   * - ``clk_core`` mean at the top's flip-flops
     - 3.60
     - 2.668
     - 2.375
     - 2.534
     - 2.379
     - 2.295
   * - Last round's own ``func`` setup / hold read
     - +0.40 / 0
     - +0.439 / +0.061
     - +0.441 / +0.060
     - +0.248 / +0.061
     - +0.402 / +0.060
     - +0.449 / +0.060
   * - Sign-off ``func`` setup at slow / hold at fast (``trb_top``)
     - +0.40 / 0
     - +0.495 / +0.027
     - +0.386 / +0.063
     - not run
     - +0.270 / +0.021 (sign-off failed ``electrical``)
     - +0.448 / +0.056 (SIGNOFF PASS)

What the runs show:

- Taking the spares off the tree builder's sinks and keeping leaves off
  the clock gates does what it aims at: the ``clk_core`` domains' means
  0.169 ns apart at the tree stage against r50's 0.416 ns, no clock gate
  over two loads, and the top's latest ``clk_core`` flip-flop at 2.578 ns
  against 3.025 ns (r51). Keeping leaves off the gates alone (r55) gave
  0.189 ns at the tree stage and, once routed, no gate over two loads,
  ``clk_core`` 0.497 ns and ``clk_bx`` 0.368 ns: the best pair of the
  runs, still over 0.35 ns on both and above release 1.3's 0.463 ns on
  ``clk_core``.
- The column's place against the slices once routed is what sets the
  spreads, and it moved by up to 0.3 ns between runs whose tree stages
  read the same offset: ``clk_core`` -0.166 ns at the tree stage gave
  -0.125 ns routed in r51 and -0.337 ns in r54, whose only change was
  ``clk_bx``'s line; in r54 the slices' ``clk_core`` pins spread over
  0.201 ns (1.343 to 1.544 ns) against 0.079 ns in r51. The trunks'
  routed delay, against the estimate the tree stage lays them by, is the
  open cause; it is not yet measured per trunk.
- The routed trims can pull a column back only as far as its delay line
  lets them. With a line of delay gates (r54: one ``dlygate4sd1_1`` and
  two ``buf_2``) the first round brought ``clk_bx``'s column to
  +0.005 ns, and its spread to 0.351 ns; with two ``buf_2`` (r51, r53) it
  stayed 0.12 to 0.16 ns late. ``clk_core``'s line stays empty: behind
  the column root's driver even a ``buf_2`` adds more than the 0.086 to
  0.166 ns left, so an early ``clk_core`` column cannot be delayed.
- A lead moves the split, and the split changes the slices' trunk length
  as well: r53's ``clk_bx`` lead of 0.12 ns left the routed column later
  (+0.152 ns) than r51's lead of 0 (+0.123 ns).
- The top's sign-off setup moved between +0.270 and +0.495 ns with the
  tree (r51: ``commit_ptr[0]`` to ``occupancy[10]`` in the derandomizer,
  launch 2.575 ns, capture 2.483 ns), and the last round's own read lay
  up to 0.055 ns from sign-off's either way, so a round that stops at
  +0.40 ns can leave sign-off under it.

Run r51's flow changes, with r54's delay line, are
``runs/r54_top_clock_spares.patch`` (``git format-patch`` of one
development commit on 4591728); r55's change is the patch's late-leaf
hunk of ``cts.tcl`` alone, and that hunk is the main line's since this
record. r55's top passed sign-off with 30 checks, ``record`` among them
against r50's rows (setup +0.448 ns, hold +0.056 ns, cell area
357,790 um2). Its IR ECO database passed sign-off with 31 checks,
``record`` and ``frozen`` among them, but read +0.384 ns of setup
against the +0.40 ns of design review T3: the worst path, the
derandomizer's ``write_turn`` to ``event_rule``, lost 64 ps between the routed and the IR ECO
database (the ECO adds straps and reroutes the nets they cross; which of
the path's nets moved was not traced) (r50: +0.495 to +0.494 ns). Its top rehearsal (``make top-metal-eco
METAL_ECO_AIM=far`` on that database, with r50's rehearsed slice) passed
sign-off with 31 checks, ``record`` among them against r50's rows. ``clk_bx`` still
spreads 0.368 ns against 0.35 ns and ``clk_core`` 0.497 ns against
release 1.3's 0.463 ns. Open: each trunk's routed delay against its
estimate, and a delay line on ``clk_core``'s column that the routed trims
can use, before the top is built again for release 1.4.
