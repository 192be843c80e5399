==================================================================
r12: top built against the slice's views, to GDS, whole sign-off
==================================================================

The top was rebuilt from synthesis against the routed slice's hand-off views
of run r11 (``build/trb_slice/views``), with filler after routing and
antenna repair after detailed routing. Commands, on 8 threads::

    make top-finish            # 29 minutes from an empty top folder
    make top-clocks            # arrivals after the tree (4_clocks.rpt)
    signoff run signoff/trb_top.toml -j 8 --record -D slice=build/trb_slice/views   # not ended, see below

The views (GDS, LEF, netlist, SPEF, SDC and a Liberty view per corner, each
corner in a session of its own) were written by the recipe of ``make
top-views``, run by hand without its make prerequisites while the sign-off run
read the build.

Layout
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global-route overflow
     - 0
   * - Antenna diodes
     - 80 on the global route, 32 after detailed routing; 0 violations
       (run r10 left 18 nets with filler placed ahead of the router)
   * - Detailed-route violations
     - 0
   * - Stage times (8 threads)
     - synthesis 10 s, placement 2 min, tree 2 min, global route 4 min,
       detailed route with antenna rounds 18 min, report 1 min

Clock tree (``make top-clocks``, slow corner)
=============================================

``clk_core`` reaches the top's 2,501 registers at 4.82 to 6.43 ns (mean
5.79 ns, spread 1.61 ns). The slices' registers, at the pin's arrival plus
the view's mean insertion delay (1.89 ns), come 0.28 to 0.46 ns before that
mean. Derandomizer bank 0 is clocked 1.09 ns before the mean, bank 1 0.18 ns
after it. ``clk_bx`` reaches 437 registers at a mean of 3.95 ns, spread
0.89 ns; the slices are within 0.17 ns of that mean. The tree is deep
because the tree builder balances the slices' views against the top's
registers; repair after the tree added 52 hold buffers, and repair at global
route 651 more.

Sign-off
========

The run began at 15:12 and had not ended when this record was written 46
minutes later: its drc check (the kit's decks on the top's merged GDS, four
KLayout jobs at about 40 CPU minutes each) was still running, and levels,
goals, faults and record come after it. So the run has no verdict and no line
in ``runs/signoff.csv``; drc on the top is not judged.

A second whole run on a copy of the same results began at 16:15 and ended at
19:29 as ``SIGNOFF FAIL`` (failed: record, on its stale pending row; open: drc, lvs, slack, clocks,
electrical, levels; lock was not applicable, since the copy stood outside
the project's folder). In drc, the kit's main deck, run flat on one thread, was
stopped at the time-out after 11,604 s (KLayout exit -9, no report); the
other decks (back end, front end, wells and five more) reported no marker,
and the GDS matched the database. Its figures went to the copy's
``runs/signoff.csv``, not the project's, since run r14 replaced the layout. The top-level power then was 28.12 mW without the
slices.

The 29 checks that reported: passed lock, size, design, bench, coverage,
mutants, constrained, exceptions and sdc. placement, antenna, grid, equiv,
parasitics, corners, gatesim, power, routing, macros, rtl and ir failed only
on their pending rows, which said the top was not routed: nothing under them
failed, and the rows were taken off. Open with figures: structure and
crossings (fixed since, see below), electrical, slack, clocks and lvs (the
slice is not signed off, so its inside is not taken as clean).

Power-virus IR drop (static, fed over the top's 62 TopMetal2 supply pin
shapes of each rail, with the slices' power only as their Liberty views state
it): VDD 2.34 mV (0.19%), VSS 2.02 mV (0.17%). These are the before-ECO
figures.

Timing misses (slow corner, func and mbist)::

    fail setup: -4.7854 ns, u_event_side.u_derandomizer.pending_bank to
      u_event_side.u_derandomizer.fragment_left[2]; 92 of 7505 endpoints miss, by 75.37 ns in all
    fail hold (slow): -0.5583 ns, u_event_side.u_builder.bd_data[40] to
      u_event_side.u_derandomizer.g_bank[1].u_bank.u_macro/A_DIN[40]; 168 of 7499 endpoints
    fail hold (fast): -0.34217 ns, bd_data[7] to the same macro; 189 of 7499 endpoints

Cause of the setup miss, read from the routed database: the derandomizer's
logic sits on both sides of its macros, partly in the row strip under them
(y about 26 um, where the macros' pins are) and partly above them (y about
242 um). Single-fanout nets between the two groups carry up to 230 fF, and a
sg13g2_xnor2_1 on one of them takes 2.2 ns. After the tree the worst setup
slack was -0.008 ns (placement parasitics); global routing made it -2.95 ns
before repair. The hold misses end on derandomizer bank 1's data pins, from
the builder's data registers; their clock arrivals were not read. Not
repaired in this run.

Electrical and clock misses: 117 pins over slew (up to 7.57 ns) and 19 over
capacitance (up to 766 fF) at slow; one clock buffer of the builder's chain
gate drives 16 sinks against a fanout limit of 8; 11 clock pins over 150 ps
of slew at typical (up to 377 ps); one port register 0.500 ns from its clock's
mean (limit 0.5 ns).

The crossings check failed in this run for want of ``[[crossing]]`` entries
in the top's configuration. The entries were added afterwards (Gray
pointers, handshakes and busy levels as synchronisers, the three resets, the
accept FIFO's words as qualified data) and ``signoff run --only crossings`` on
the same build then passed all its items but the stale pending row.

Own checks on the final netlists
================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice (``make slice-scan-sim`` on 6_final.odb)
     - PASS, 7 chains; the copy with two scan inputs swapped fails
   * - Scan shift, top (the recipe of ``make top-scan-sim`` on 6_final.odb)
     - PASS, 35 chains with each slice as one stage; the swapped copy fails
   * - Four-state (``make four-state``, final netlists)
     - PASS; the copy without one reset fails (300 unknown samples of ro_valid)
   * - Flat timing (``make flat-timing``, final netlists and SPEF)
     - FAIL: see below

.. list-table:: Flat timing, clk_core (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (endpoints)
     - Hold WNS (endpoints)
     - Into the slices, setup / hold on acc_*
   * - func, slow
     - -4.145 (104)
     - -0.726 (241)
     - -0.168 / +0.518
   * - func, fast
     - +3.217
     - -0.354 (227)
     - +4.867 / +0.253
   * - shift, slow
     - +1.432
     - -0.726 (241)
     - +30.198 / +0.518
   * - shift, fast
     - +5.684
     - -0.354 (227)
     - +35.233 / +0.253
   * - mbist, slow
     - -4.145 (104)
     - -0.726 (241)
     - -0.168 / +0.518
   * - mbist, fast
     - +3.217
     - -0.354 (227)
     - +4.867 / +0.253
