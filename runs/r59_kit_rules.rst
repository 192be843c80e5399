==========================================================
r59 to r62: antenna diodes at the SRAMs, TopMetal2 spacing
==========================================================

Two faults of run r56's layout that sign-off does not report: the strict
antenna deck (a diode counts only from the metal layer that joins it)
found lane 0's ``A_DIN[3]`` in the slice at a ratio of 222 on Metal3
against 200, and the kit's recommended rule TM2.bR (5 um beside a line
over 5 um wide over a parallel run of more than 50 um) found all 28 of
the top's TopMetal2 supply pairs 4 um apart. Runs r59 and r60 build the
main line with both mended, run r61 rebuilds the slice of the flow
before the change to show the project's own check finding the fault, and
run r62 builds the main line again with the fixes that r60 and r62's own
first top builds called for.

The changes
===========

- **Diodes at the SRAMs.** Before global routing, each level puts an
  ``sg13g2_antennanp`` just outside the macro's halo across from each SRAM
  input that a gate drives, and one beside each standard-cell gate that
  an SRAM output drives (``flow/lib/macro_diodes.tcl``). Inputs held by a
  tie cell are left to the tie, which joins the net on Metal1.
- **TopMetal2 pairs.** The top's TopMetal2 straps stay 8 um wide on a
  48 um pitch, 5 um apart instead of 4 (``flow/trb_top/pdn.tcl``).
- **Own checks.** ``make kit-rules`` runs the strict antenna deck on each
  level's GDS with its macros and the kit's TopMetal tables with their
  recommended rules on the top; ``make kit-rules-refuses`` shows both
  failing on small layouts built to break them.
- **Last fixes in the second routed round** (``ECO_LAST_FIXES``, after run
  r59): what the extraction still shows over a limit gets a memory pin
  buffer, and a driver over 95% of its capacitance limit (after run r60)
  the next drive strength of its cell.
- **Cells over the slices** (during run r62): before legalization, a top
  cell that global placement left over a slice moves to the channel under
  it or the strip above it, to the column beside slice 0, or into a gap
  only where its net has a fixed pin (``flow/trb_top/detail_place_pre.tcl``).
- **Own TM2.bR check** (after run r60): ``make topmetal-rules`` also runs
  ``scripts/topmetal2_spacing.drc``, which measures the spacing beside a
  wide TopMetal2 line through other shapes, since the kit's deck passes
  two 8 um straps 4 um apart.

Run r59
=======

``make release ECOIR_RUN=r59 RELEASE_FLAGS=--record`` from a clean clone
of commit 273cd2c (diodes and TopMetal2 spacing) with an empty build
folder, on 8 threads. It was stopped after the slice's sign-off failed.

- The slice placed 536 diodes at its SRAMs (408 at inputs, 128 at the
  read-data registers) and left 840 tied inputs to their ties; 16 nets
  then had more than 8 loads, and the global route's repair split them.
  Antenna repair then added 253 diodes (215, 29 and 9 in three rounds).
- ``make antenna-strict`` on the slice's routed GDS (``eco2``): no marker.
- ``signoff run signoff/trb_slice.toml --record``: SIGNOFF FAIL, 28
  checks passed and ``electrical`` failed. ``A_ADDR[2]`` of lanes 0 and 1
  reached 0.7245 ns of slew at slow against the macro's 0.5952 ns, and
  ``u_bist.check_expect`` and ``u_buffer.bx_data_q[125]`` drove 303.2 and
  302.9 fF against 300. The first routed round had rebuffered the address
  net, whose driver sits 800 um south of the pins, and judged it and both
  flip-flop nets on wire-load models (EST-0027); the second round sizes
  for setup alone. Setup was +0.608 ns at slow and hold +0.022 ns.

Run r60
=======

``make release ECOIR_RUN=r60 RELEASE_FLAGS=--record`` in run r59's clone,
pulled to commit 67d226f (with the last fixes and ``make kit-rules``), on
8 threads, from r59's routed slice: the slice's repair rounds and
everything after them ran again.

- The slice's second round buffered ``A_ADDR[2]`` and upsized the two
  flip-flops to ``sg13g2_sdfrbpq_2``. ``trb_slice``, ``trb_slice_eco``
  and ``trb_slice_rehearsal`` gave SIGNOFF PASS (29, 30 and 30 checks).
- The top placed 1,272 diodes at the slices' pins and 706 at its SRAMs
  (514 at inputs, 192 at gates), and left 678 tied SRAM inputs to their
  ties. Its second round upsized the three flip-flops that its extraction
  showed over 300 fF, then routed the nets around them again.
- ``trb_top``, ``trb_top_eco`` and ``trb_top_rehearsal`` gave SIGNOFF
  FAIL on ``electrical`` alone (25 of 28 items): in ``trb_top``,
  ``u_event_side.u_algo_reader.read_data[10]`` drove 301.8 fF against
  300 in all three modes at slow. Its net had 295.2 fF on the round's
  starting extraction, under the limit, so the round left it.
- ``make kit-rules`` passed: the strict antenna deck gave no marker on
  the slice's and the top's GDS, before and after their IR ECO, and the
  kit's TopMetal tables none on the top's. The kit's TM2.bR also gives
  none on a copy of the top's GDS with the supply pairs moved back to
  4 um, nor on two 8 um straps 4 um apart; ``scripts/topmetal2_spacing.drc``
  (run after r60) gives 56 markers on that copy, two per pair at
  x = 3,072 um, and none on r60's top GDS.

Run r61
=======

``make slice-eco`` from a clone of commit 134d10a (the flow of run r56,
without the diodes) with an empty build folder, on 8 threads, then ``make
antenna-strict`` on its ``eco2`` GDS at commit 31f3988. It gave FAIL
with 10 markers: two gates inside lane 0's macro at (611.04, 1052.94)
and (611.04, 1054.75) um in the slice, beside its ``A_DIN[3]`` pin
(611.16 um), each at a ratio of 220.5 against 200 from Metal3 up, above
the 220 that the check lets stand. The pin's net is ``net6437``, driven
by a ``sg13g2_buf_8`` repeater 173 um west and 65 um north of it, the
net found at 222 on run r56's slice. The slice had 349 diodes, 314
of them from antenna repair.

Run r62
=======

``make release ECOIR_RUN=r62 RELEASE_FLAGS=--record`` in run r59's clone,
on 8 threads, from r59's routed slice, as r60. The slice's repair rounds
ran at commit 30bac81; the top was built three times, since the first two
stopped in global routing, and the release that follows ran at commit
4d06499, whose later changes touch only the top's placement and the own
checks.

- The slice's second round buffered ``A_ADDR[2]`` of lanes 0 and 1
  (0.724 ns) and upsized four drivers within 5% of their capacitance
  limit: ``u_bist.check_expect`` (303.4 fF), ``u_buffer.bx_data_q[125]``
  (303.1 fF), ``_09897_`` (297.4 fF) and ``_15307_`` (287.4 fF).
  ``trb_slice`` and ``trb_slice_eco`` gave SIGNOFF PASS (29 and 30 checks),
  with ``func`` setup +0.608 ns at slow and hold +0.019 ns at fast and
  21.12 mW.
- First top build (commit 177131a): global routing stopped (GRT-0116,
  total overflow 976, 942 of it on TopMetal1), with nets at the mouth of
  the gap between slices 0 and 1 routed through the slices' own gcells.
  Global placement had left 200 cells over the slices, among them
  repeater chains along the channel under them, up to 120 um north of it,
  and the legalizer took ten ``sg13g2_buf_8`` and five other buffers into
  that gap, each of whose nets crossed the gap's mouth twice.
- Second top build (commit 90ce5d9, every cell over a slice to the nearer
  channel): global routing stopped with 2,359 of overflow, 1,310 gcells of
  nets through slice 3 from the tie cells of its unused ``up_data``
  inputs, which the stage had taken from the slice's east edge to the
  channel. With every side open to the side nearest the fixed pins, 39
  repair buffers went into the gap between slices 0 and 1 (16 without the
  stage; read on the resized placement, not routed).
- Third top build (commit 4d06499): 150 cells to the channel under the
  slices and 67 east, 4 repair buffers left in that gap; global routing
  ended with no overflow after 5 extra iterations (2,132,704 um), and the
  detailed router with no violation. The top placed 1,272 diodes at the
  slices' pins and 706 at its SRAMs (514 at inputs, 192 at gates). Its
  second routed round buffered no memory pin and upsized no driver; its
  extraction read +0.407 ns of setup and +0.042 ns of hold and listed
  ``clkbuf_1_0__f_clk_core_column`` at 9 loads against 8.

The release ran in 2 h 20 min from the slice's views. Every step passed
but ``signoff-checks``, which failed on the top's spare distance (below).
The sign-off figures are in ``r62_release_figures.txt``, written by
``scripts/release_figures.py``:

===================  =========  ============  ==============  ===============  ==========
Configuration        Checks     Setup (ns)    Hold (ns)       Power (mW)       Worst drop
===================  =========  ============  ==============  ===============  ==========
``trb_slice``        29 PASS    +0.608        +0.019          21.12            0.976 mV VDD
``trb_slice_eco``    30 PASS    +0.607        +0.019          21.12            0.412 mV VDD
``trb_top``          30 PASS    +0.407        +0.042          110.48           5.43 mV VDD
``trb_top_eco``      31 PASS    +0.402        +0.041          110.50           3.77 mV VDD
``trb_slice_reh.``   30 PASS    +0.607        +0.019          21.12            0.412 mV VDD
``trb_top_reh.``     31 PASS    +0.403        +0.042          110.50           3.77 mV VDD
===================  =========  ============  ==============  ===============  ==========

``record`` is not applicable in each (its figures were written to
``signoff.csv``), and ``lock`` is not applicable in a clone outside the
project's workspace. The top's drop is 5.43 mV on VDD and 5.34 mV on VSS
before its IR ECO and 3.77 and 3.43 mV after it (-31% and -36%); the
slice's 0.976 and 0.435 mV, and 0.412 and 0.385 mV after. The BIST runs
draw 16.70 mW (slice) and 83.63 mW (top).

``make kit-rules`` passed on the four GDS. The strict antenna deck gave
no marker on the slice, and 8 that stand on the top, before and after its
IR ECO: two gates of ``place9087`` (``sg13g2_buf_1``) at (560.77, 768.36)
and (560.77, 770.09) um on ``u_event_side.algo_pins[22]``, at a ratio of
200.2 against 200 from Metal4 up (one marker per layer). The net has no
diode; the check lets a ratio up to 220 stand. The kit's TopMetal tables
and the project's TM2.bR check gave no marker.

The top's clocks (``make top-clocks-routed TOP_CLOCKS_VARIANT=eco2``, on
the same build), slow / fast, in ns:

===============================================  ==========  =================  =================
Figure                                           Target      r62                r56
===============================================  ==========  =================  =================
``clk_core`` trunk, port to farthest slice pin   2.00        1.408              1.283
``clk_core`` spread                              0.35        0.423 / 0.269      0.334 / 0.230
``clk_bx`` spread                                0.35        0.576 / 0.224      0.507 / 0.224
``clk_axi`` spread                               0.35        0.076 / 0.039      0.067 / 0.035
``clk_core`` mean at the top's flip-flops        3.60        2.608              2.480
``clk_axi`` less ``clk_core``                    ±0.10       -0.019 / +0.004    +0.035 / +0.053
``clk_core`` SRAM pins from designed offsets     ±0.10       -0.048 / -0.070    +0.029 / -0.030
``clk_bx`` SRAM pins from designed offsets       ±0.10       -0.069 / -0.038    -0.167 / -0.102
===============================================  ==========  =================  =================

``clk_core`` misses 0.35 ns at slow, which run r56 met, and ``clk_bx``
misses it further; the trees were not traced in this run. The node
``clkbuf_1_0__f_clk_core_column`` drives nine loads against 8 in the
routed round's report, as in r56.

Own checks: scan shift, four-state, the SRAM and staging assertion
checks, channel widths, cell classes (the top column at 55.8% against
52%), flat timing in every mode and corner and the boundary comparison
(at most 21 ps apart) passed. ``make spare-distance`` failed at the top,
on the placed and on the final database: 1 of 2,676 flip-flops lies over
150 um from a cluster, ``u_busy_ctrl.trg_warning`` at 197.3 um (r56: 2,
worst 339.6 um). The slice met the rule (147.8 um). Routing again the
nets with stale guides, the first routed round of each level left nets
without their extraction, 17,577 in the slice and 18,344 at the top
(r56: 17,556 and none), and the second rounds none; each round read its
extraction again and went on, so no net stayed without it.
The metal-only rehearsals moved 2 other nets in the slice and 50 at the
top, most of them clock trunk nets.
