==========================================
r13: slice repaired on its routed database
==========================================

Run r11 left the routed slice 0.975 ns short of setup at the slow corner,
with slew and capacitance misses on long nets, although every stage before
routing had met its targets. The cause is the flow's wire estimate. Fitting
the capacitance per layer to the sign-off extraction of r11 and r12 (kit
rules, 1.12 on capacitance at the slow corner, ``scripts/fit_layer_rc.py``)
gives these values, against the platform's.

.. list-table:: Wire capacitance (fF/um), slow corner
   :header-rows: 1

   * - Layer
     - Platform
     - Fitted, slice r11
     - Fitted, top r12
     - Fitted, both
   * - Metal2
     - 0.169
     - 0.178
     - 0.106
     - 0.142
   * - Metal3
     - 0.183
     - 0.188
     - 0.215
     - 0.210
   * - Metal4
     - 0.166
     - 0.200
     - 0.176
     - 0.190
   * - Metal5
     - 0.086
     - 0.193
     - 0.217
     - 0.210

Metal5 carries the long nets and is estimated at half its capacitance, so the
100 largest nets came out 1.59 times their estimate and the nets of 2 to 13 fF
matched. On the worst path a nand4_1 drove a 480 um net of 155 fF (2.2 ns)
that the global route had estimated at 110 fF.

Repair
======

``flow/lib/eco.tcl`` repairs the routed database in a variant of its own
(``eco``). It reads each corner's extraction, moves register clock pins that
the tree builder hung on trunk nets to the nearest leaf buffer with room,
estimates every net on a fresh global route with the fitted capacitances,
runs repair_design and repair_timing, legalizes the new and resized cells
around the locked others, and routes again every net whose pins or cells
changed. Antennas are repaired after routing, then filler is placed. The
flow's report and GDS stages follow, and ``flow/lib/extract.tcl`` judges the
result on the corners' extraction. Extraction runs in a session of its own
because it rewrites the database's wires in a form that the router refuses
(DRT-1010). Commands, on 8 threads::

    make slice-eco             # about 30 minutes
    make slice-views
    signoff run signoff/trb_slice.toml -j 6 --record

This round estimated with the capacitances fitted to both levels (last column
above). The committed ``flow/trb_slice/layer_rc.tcl`` holds the slice's own
fit after this round (Metal2 to Metal5: 0.173, 0.197, 0.203, 0.203 fF/um), so
a rebuild from a clean checkout repairs with those. Hold is not repaired in
the slice, since the estimates read it up to 0.2 ns worse than the
extraction.

.. list-table:: The repair in numbers
   :header-rows: 1

   * - Step
     - Result
   * - Clock pins moved to a leaf
     - 4 (u_reader.read_data[22], [31], [50], [59]), 33 to 51 um
   * - repair_design
     - 149 buffers on 139 nets, 14 cells resized
   * - repair_timing (setup)
     - 26 cells resized, 5 buffers added and 1 removed, pins swapped on 3
   * - Routed again
     - 388 nets; 190 cells added, resized or moved
   * - Antenna rounds after routing
     - 30, 2 and 0 violations; 0 router violations

A second round from the repaired database was tried. Its global route
overflowed (GRT-0116), and the repair also stopped once on RSZ-0074 (no tree
for a net on the global route), so the slice has one round.

Sign-off
========

Verdict: ``SIGNOFF FAIL`` (about 23 minutes, 6 threads). 25 checks passed,
drc and lvs among them. clocks failed only on its pending row, which is now
removed: the clock-pin slew is 86.9 ps at typical (limit 150 ps). Open:

.. list-table:: Before and after the repair (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Setup (func, mbist)
     - -0.975 ns, 32 endpoints
     - -0.033 ns, 3 endpoints (u_bist.macro[1] to u_bist.fail[2])
   * - Hold, worst (fast)
     - +0.015 ns
     - +0.026 ns
   * - Pins over slew
     - 7 (2.755 ns)
     - 0
   * - Pins over capacitance
     - 29 (381 fF)
     - 8 (372 fF): input port buffers and one fanout buffer
   * - Clock-pin slew (typical)
     - 176.8 ps, one pin over
     - 86.9 ps
   * - clk_core skew / insertion
     - 0.271 / 1.968 ns
     - 0.263 / 2.017 ns
   * - Power-virus power / IR drop
     - 21.31 mW / 0.127%
     - 21.49 mW / 0.090% (1.08 mV)
   * - Placed cells
     - 22,314
     - 22,506

The remaining capacitance misses are on nets that the fitted Metal2 value
(0.142 fF/um, shared with the top) put below the 20% headroom; the slice's own
fit is 0.173.
