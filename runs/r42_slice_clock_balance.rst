================================================================
r42 to r48: the slice's clock tree balanced by pads (T4, fourth)
================================================================

Release 1.3 left the slice's ``clk_core`` spread at 0.374 ns against the
0.20 ns of design review T4 after three approaches (runs r27 to r30), and
the top's ``clk_core`` spread (T5) at 0.463 ns with the slices' own range
as its floor. Runs r42 to r48 are a fourth approach on the slice. Each took
release 1.3's slice (run r41) up to placement, which no change here
touches, and ran the tree stage, routing, both routed rounds and the
extraction on 8 threads::

    make slice-eco BUILD=<dev build>

Runs r44 to r47 reran only the routed rounds on r43's routed database
(the tree stage and routing did not change between them). Each routed run
took about 35 minutes, a rerun of the rounds about 15. Run r47 is commit
9f492ac and run r48 commit dc4a8ab, on the branch ``t4b``; from r48 the
slice's views, its sign-off and the top were made (below). The branch's
two flow commits are ``runs/r48_slice_clock_balance.patch``, written by
``git format-patch bfca0b2..dc4a8ab``; they are not in the main line,
because the top did not route on r48's slice (below).

Figures marked *round* are the balance's own lines in the rounds' logs
(``balance:`` in ``6_0_eco.log``), which read the round's extraction at
slow before its repair. Figures marked *read* were read after the last
round on its extraction at sign-off's capacitance by a timing session of
its own that loads the database, the round's constraints and the SPEF with
the platform's layer parasitics (``arrival_max_rise`` at the register
clock pins, and ``report_checks`` with ``test_mode`` and ``scan_en`` at 0
for the functional paths). That session is not a project check; the
project's figures of r47 are its clock report and sign-off below.

Cause
=====

Run r41's routed slice, read per node: a node is a cell whose output
drives leaf buffers, one of 45 second-level buffers or 359 clock gates. The
registers below one node arrive within 0.027 ns of each other, so the
spread is that of the 404 nodes, 1.120 to 1.494 ns at slow:

* The late end: the last-level buffer ``clkbuf_2_clk_core_27_34_35`` drove
  the second-level buffers along the south SRAM pin channel (x 522 to
  1081 um) and, 511 um away, the clock gate
  ``u_reader.g_buffer[1].g_cross[6].u_gate.u_gate_clone7``. Halving by count
  had put that gate with the channel. Its registers came at 1.494 ns, the
  channel's at 1.41 to 1.43 ns. Ten loads of the last level lay over
  150 um from their buffer and under half as far from another.
* The early end: second-level buffers near the root with one to three
  registers, 1.120 to 1.19 ns.
* The middle: the means of the 64 last-level branches range over 0.12 ns.

Sizing the leaf buffers of early nodes down was tried on r41's routed
database and dropped: the registers' clock slew limit (0.14 ns in the
rounds) held most leaves at ``sg13g2_buf_8``, and the earliest register
stayed at 1.118 ns.

Fix
===

* ``clock_tree.tcl`` moves a load of the last top-down level that lies
  over 150 um from its buffer to the nearest buffer of that level with room
  under the fanout limit, when that one is under half as far, and centres
  the buffers that changed (``SLICE_REHOME_DISTANCE``). In r42 to r48 it
  moved the ten loads, ``u_gate_clone7`` from 502 to 78 um.
* ``clock_balance.tcl`` lays the nodes into a window of
  ``SLICE_CLOCK_AIM`` (0.13 ns) that ends at the latest node without a pad:
  each node takes no pad or a pad, a buffer or delay cell ahead of its clock
  input, whose master lays its registers nearest a point of the window
  without passing its end. The masters' delays are measured on one pad and
  scaled to each (r47, first round: ``sg13g2_buf_8`` 0.112 ns,
  ``buf_2`` 0.129, ``buf_1`` 0.140, ``buf_4`` 0.144,
  ``dlygate4sd1_1`` 0.252, ``dlygate4sd2_1`` 0.335 ns).
* The tree stage balances on the placement estimates. The first routed
  round balances again on its extraction, adding, swapping and removing
  pads; the second only swaps, since its setup repair sizes on the
  extraction alone (``clock_eco.tcl``, ``ECO_CLOCK_TCL``).
* A routed round reads its extraction again after it has routed the nets
  whose guides miss a pin again (``flow/lib/eco.tcl``, both levels).

Runs
====

.. list-table:: Runs r42 to r47 (slow)
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Result
   * - r42
     - rehoming; pads at the tree stage only, the rounds swapping them
     - At the tree stage, a first setting that padded every node within
       0.06 ns of the window's start padded 399 of 404 nodes and was
       dropped before routing. With no such margin: 238 pads, registers
       1.366 to 1.487 ns on the estimates. Routed, 1.239 to 1.486 ns
       (*round*): the estimates misjudge a node by -0.127 to -0.017 ns
       against the extraction, 0.024 ns standard deviation (*read*), and
       unpadded nodes fell early, where a swap cannot reach them.
       Global-route estimates, read on the same database, misjudge as much
       (0.020 ns standard deviation).
   * - r43
     - pads added, swapped and removed in both rounds
     - Registers 1.322 to 1.452 ns, mean 1.394 ns (*read*). The first
       round inserted 199 hold buffers and the second round's setup repair
       read no violation; functional setup +0.286 ns (*read*), against
       +0.669 ns on r41 by the same session.
   * - r44
     - second round only swaps, before its repair
     - The setup repair again read no violation. Its stale-guide reroute
       had routed ten clock nets of the first round's pads again, and the
       timer read them without their extraction: the registers' clocks
       0.4 ns early. Replayed with the extraction read again after that
       reroute, the same repair found 45 endpoints under its 0.40 ns
       margin.
   * - r45
     - second round's swaps after its setup repair
     - The same blind repair, and the swaps then judged wire-load clocks
       (registers 0.781 to 0.964 ns); dropped.
   * - r46
     - extraction read again after the stale reroute, both rounds
     - First round: 10 hold violations where r43 read 205 (11 buffers).
       Second round: 46 endpoints repaired. Registers 1.326 to 1.460 ns,
       mean 1.404 ns, 4 ps over T4's 1.4 ns; functional setup +0.446 ns
       (*read*).
   * - r47
     - the rounds lay padded nodes 0.04 ns after the window's start
       (``SLICE_CLOCK_TARGET``) instead of at its middle
     - 174 of 404 nodes padded. The slice's clock report on the views:
       ``clk_core`` 1.371 ns mean, 0.149 ns spread; ``clk_bx`` 1.115 ns
       and 0.277 ns, over T4's 0.25 ns (r41: 0.215 ns). The branch of
       ``clk_bx`` to the south pin channel came 0.1 ns later than in r41:
       its 300 um net from ``clkbuf_2_clk_bx_0_1`` read 0.229 ns of slew at
       its loads where r41 read 0.179 ns.
   * - r48
     - ``clk_bx`` balanced too, in a 0.22 ns window (``SLICE_CLOCK_AIM``
       by clock)
     - 116 of 404 ``clk_core`` nodes and 4 of 13 ``clk_bx`` nodes padded;
       the figures follow.

Run r48
=======

The slice's clock report (``flow/trb_slice/clock_report.tcl``, run by
``make slice-views`` on the last round's database with each corner's
extraction at sign-off's capacitance), against run r41 (release 1.3) and
run r26 (release 1.1), slow:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r48
     - r41
     - r26 / target
   * - ``clk_core`` flip-flops, mean insertion
     - 1.335 ns
     - 1.288 ns
     - 2.225 / 1.4 ns
   * - ``clk_core`` flip-flops, spread
     - 0.149 ns
     - 0.374 ns
     - 0.330 / 0.20 ns
   * - ``clk_bx`` flip-flops, mean insertion
     - 1.119 ns
     - 1.064 ns
     - 1.385 / 1.2 ns
   * - ``clk_bx`` flip-flops, spread
     - 0.225 ns
     - 0.215 ns
     - 0.470 / 0.25 ns
   * - ``clk_core`` SRAM pins from the flip-flop mean (designed -0.10 +- 0.10)
     - -0.157 to -0.151 ns
     - -0.10 to -0.03 ns
     -
   * - ``clk_bx`` SRAM pins from the flip-flop mean (designed -0.15 +- 0.10)
     - -0.237 to -0.117 ns
     - -0.17 to -0.12 ns
     -

At fast, ``clk_core`` reads 0.582 ns mean and 0.074 ns spread, ``clk_bx``
0.508 and 0.112 ns.

Sign-off of the slice, ``signoff run signoff/trb_slice.toml --record`` on
r48's build (no release bars; the figures went into the branch's
``runs/signoff.csv``): SIGNOFF PASS, 29 checks passed. ``func`` setup at
slow +0.480 ns (r41 +0.616 ns, T3's target +0.40 ns), hold at fast
+0.057 ns (r41 +0.022 ns), power under the power virus 21.79 mW (r41
20.66 mW), of which the clock group 7.53 mW (r41 6.40 mW): the 116 + 4 pads
and the longer mean insertion cost 1.13 mW. The worst drop is 0.576 mV on
VDD and 0.375 mV on VSS.

The top on r48's slice
======================

``make top-views`` on r48's views, from an empty top folder with the flow
of release 1.3's top unchanged, stopped in global routing (GRT-0116):
1,125 gcells of overflow, 1,110 of them on TopMetal1, where release 1.3's
top (run r41) routed with none. TopMetal1 carries only the top's clock
trunks and the column's inner clock tree. On the failed database the clock
nets hold 50,275 um of TopMetal1 guides against 26,331 um on r41's routed
one (``clknet_sram_clk_core_column`` 993 um), 358 nets against 347. The
slices' new Liberty views changed the top's timing-driven placement and
the column's tree (62 leaves more than 0.15 ns late, 32 moved up a level,
against 68 and 23 in r41); why the router then could not fit the column's
clock nets on TopMetal1 was not found in this session. Release 1.2's top
failed global routing the same way once (run r30) before its congestion
rounds were raised to 150. The same top built to global routing on run
r47's views (``clk_core`` balanced, ``clk_bx`` not) routed with no
overflow, 5.91% of TopMetal1 in use (r41: 6.16%), so the balanced
``clk_core`` tree alone does not block the top. That top was then routed
and taken through both routed rounds with the branch's ``flow/lib/eco.tcl``
(the extraction read again after the stale-guide reroute), and its clock
report (``make top-clocks-routed TOP_CLOCKS_VARIANT=eco2``, the top's own
flip-flops and the slices' at their pin plus the views' insertion) read, at
slow / fast:

.. list-table:: T5 on run r47's slices (branch flow; no sign-off)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r47 slices
     - r41 (release 1.3)
     - Target
   * - ``clk_core`` trunk, port to the farthest slice pin (slow)
     - 1.550 ns
     - 1.386 ns
     - 2.0 ns
   * - ``clk_core`` mean at the top's flip-flops (slow)
     - 2.768 ns
     - 2.507 ns
     - 3.6 ns
   * - ``clk_core`` spread, every flip-flop
     - 0.420 / 0.272 ns
     - 0.463 / 0.324 ns
     - 0.35 ns
   * - ``clk_bx`` spread, every flip-flop
     - 0.554 / 0.291 ns
     - 0.296 / 0.199 ns
     - 0.35 ns
   * - ``clk_axi`` spread; mean less ``clk_core``'s
     - 0.022 ns; +0.005 / -0.037 ns
     - 0.037 ns; -0.007 / -0.013 ns
     - 0.35 ns; 0.10 ns

With the slices at 0.149 ns, ``clk_core``'s spread over every flip-flop is
now set by the top's own flip-flops, 2.577 to 2.997 ns at slow: the
second round left the column's domains 0.187 ns apart after its pads'
trim (0.286 ns before). ``clk_bx`` got worse on both counts: r47's slices
spread 0.277 ns, and the round left the column's range 0.205 ns after the
slices'. T5 is therefore not met on these slices either.

The sign-off of the top (``trb_top``), the top's IR ECO round and the
records of the top were therefore not made, and T5 was not measured on
r48's slices. The slice's IR ECO round and its views were made beside it,
and ``signoff run signoff/trb_slice_eco.toml --record`` on them passed
(SIGNOFF PASS, 30 checks, frozen among them): ``func`` setup +0.478 ns,
hold +0.047 ns, worst drop 0.332 mV on VDD and 0.343 mV on VSS
(0.576 and 0.375 mV before the ECO).

Outcome
=======

On the routed slice, r48 meets every target of T4 (``clk_core`` 1.335 ns
and 0.149 ns against 1.4 and 0.20 ns, ``clk_bx`` 1.119 and 0.225 ns
against 1.2 and 0.25 ns, the SRAM pins within 0.10 ns of their designed
offsets) with T3's setup margin kept. It is not merged: the main line's
flow stays release 1.3's until the top routes on such a slice and the
four configurations are signed off on it. ``signoff/pending`` keeps
``slice_clock_spread`` and ``top_clock_skew`` open with this run named.

Also in this session: release 1.1's commit 8aadc10, cloned afresh, passed
``.ci/run`` with an empty ``HOME`` (exit 0, 17 min), so it still builds as
it did.
