=====================================================================
r14: top rebuilt with its derandomizer fixed, repaired, whole sign-off
=====================================================================

Run r12's setup miss came from the readout pins. They sat on the south edge
under derandomizer bank 1, pulled the output registers and entry words into
the 30 um row strip under the bank (388 cells), and the derandomizer logic
followed, so single-fanout nets of up to 293 um had to be routed round the
macro. The hold miss came from the banks' clocks: bank 0 hung on a
macro-tree net 767 um from its driver and bank 1 on a register-tree net that
had to go round bank 0, 1.75 ns apart after global routing.

Fixes in the top's flow files:

* ``floorplan.tcl``: a placement blockage over the rows under the lower
  bank, and the readout pins on the south edge east of the banks.
* ``cts.tcl``: each SRAM clock buffer is placed beside its leaf buffer on
  that leaf's input net, both banks share the derandomizer's leaf, and a
  clock buffer over the fanout limit of 8 is split (six roots, 16 loads
  each).
* ``cts_macros.tcl``: macro-tree clusters of at most 1.3 mm, so no cluster
  reaches from the column to slice 1 (left alone, one hung the builder's
  clock gates beside slice 1).

Commands, on 8 threads (ORFS stages called directly, since ``make`` would
have rebuilt the slice's repair after a script change)::

    make top-finish                        # 23 minutes
    make build/trb_top/results/ihp-sg13g2/trb_top/eco/6_eco_after.slow.spef   # repair round, about 30 minutes
    signoff run signoff/trb_top.toml -j 8 --record -D slice=build/trb_slice/views

The top was built against the slice views of run r11 up to global route; the
slice's repaired views (run r13) were in place for detailed routing, the
repair and sign-off. Fitting the wire capacitance into the top's estimates
from placement on was tried once: global routing then overflowed at the
corner of slices 0 and 1 (27 gcells, GRT-0116), so the stages before
routing keep the platform's values.

Repair round
============

The round (``flow/lib/eco.tcl``, hold included) ran with the script as of
commit ee63895. The script file was edited while the round ran, after the
round had written its database and constraints, so the session ended on an
error in its last lines; the report, GDS and extraction stages then ran on
that database. Its clock-pin move took one clk_bx register
(u_accept_path.bx_waddr[0]) to a leaf 1.0 mm away; the script now refuses
leaves beyond 100 um.

.. list-table:: Extracted timing at slow before and after, flow constraints
   :header-rows: 1

   * - Figure
     - Global route (base)
     - Routed (base)
     - Repaired
   * - Setup WNS / TNS
     - -0.425 / -1.96 ns
     - -2.361 / -63.46 ns
     - -0.805 / -16.37 ns
   * - Hold WNS (slow)
     - -0.208 ns
     - -0.510 ns
     - -0.486 ns

The repair added 61 buffers on 59 nets for slew and capacitance, 44 for
setup (9 removed, 47 cells resized, pins swapped on 26) and 270 hold buffers
for 304 endpoints, and routed 1,052 nets again. repair_timing could not
repair all setup (RSZ-0062). The router took 64 iterations of its first
antenna round to clear its shorts on Metal4 and Metal5.

The hold left over is on scan-shift paths (Q to SCD) from registers behind
the builder's clock gates, clocked at about 4.1 ns, into registers on the
register tree at about 5.2 ns. The global-route estimate read these at
+0.027 ns after repair, and the extraction at -0.486 ns: the clock nets'
estimates and extraction disagree by about 0.5 ns on these branches.

Sign-off
========

Verdict: ``SIGNOFF FAIL`` (about 21 minutes, 8 threads). drc passed in
20 minutes with the slice taken as a black box, since the slice's own run
(r13) passed drc; in run r12 the kit's main deck had run flat over the whole
top, slices included, for 3 hours before the time-out stopped it. lvs passes
likewise. drc, lvs and record failed only on their pending rows, which are
now removed. Open: slack, clocks, electrical, and levels (the slice is not
signed off).

.. list-table:: Sign-off figures (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Setup (func, mbist)
     - -4.785 ns, 92 endpoints
     - -0.805 ns, 47 endpoints
   * - Hold, slow / fast
     - -0.558 / -0.342 ns
     - -0.486 / -0.201 ns (180 / 249 endpoints)
   * - Pins over slew / capacitance
     - 117 (7.57 ns) / 19 (766 fF)
     - 12 (3.62 ns, antenna cells beside slice inputs) / 4 (346 fF)
   * - Clock pins over 150 ps (typical)
     - 11, 376.8 ps
     - 9, 698.8 ps (derandomizer registers on trunk nets)
   * - Power-virus IR drop, VDD / VSS
     - 0.19% / 0.17%
     - 0.22% (2.62 mV) / 0.18% (2.18 mV), slices at their own run's power
   * - lvs / drc
     - open (slice not signed off) / stopped at the time-out
     - pass / pass

Passed: lock, size, design, structure, antenna, equiv, placement, grid,
bench, crossings, parasitics, corners, coverage, gatesim, constrained,
exceptions, power, sdc, macros, routing, ir, rtl, mutants and goals, and
drc and lvs apart from their stale pending rows.

Own checks on the final netlists
================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice (repaired database)
     - PASS, 7 chains; the copy with two scan inputs swapped fails
   * - Scan shift, top (repaired database)
     - PASS, 35 chains; the swapped copy fails
   * - Four-state
     - PASS; the copy without the reset fails (300 unknown samples). The
       script's trace back from ro_valid now passes the hold repair's delay
       cells, which it had stopped at.
   * - Flat timing (extracted, nominal capacitance)
     - FAIL: clk_core setup -1.045 ns at slow (acc_* into the slices, 36
       endpoints), hold -0.635 ns at slow and -0.199 ns at fast, dn_* into
       the slices hold -0.364 ns at slow

BIST power (design review R6)
=============================

``signoff/trb_slice_bist.toml`` and ``signoff/trb_top_bist.toml`` run the
sign-off power and drop checks on the bench's BIST run, over the window the
bench prints (``bist_window_start_ns`` to ``bist_window_end_ns``), in mode
mbist. The top takes each slice at its own BIST figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Power virus
     - BIST run
   * - trb_slice (r13)
     - 21.49 mW, macros 7.37 mW; IR 0.090%
     - 15.67 mW, macros 3.93 mW; IR 0.067%
   * - trb_top (r14)
     - 112.71 mW with each slice at its own run's 21.49 mW, top logic
       26.7 mW; IR VDD 0.22%
     - 81.25 mW with each slice at 15.67 mW; IR 0.161%

The top's power-virus figure is the whole run's. The BIST run stays below the power virus at both levels, as
the review's fix intended (one macro at a time in each engine).
