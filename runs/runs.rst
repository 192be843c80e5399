=========
Run table
=========

Each run that decided something, in order. WNS and TNS are clk_core setup
at the slow corner after placement (placement parasitics, ideal clocks), hold
is the worst clk_core hold slack at the fast corner before any hold repair,
overflow is the global router's total, and area is the placed standard-cell
area. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - r01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - WINDOW = 7
   * - r02
     - trb_slice
     - global route
     - -0.223
     - -0.235
     - -
     - 0
     - -
     - 368,000
     - height back to 1,260 um
   * - r03
     - trb_slice
     - global route
     - -0.284
     - -
     - -
     - 65,325
     - -
     - 371,275
     - band between the pairs kept empty
   * - r04
     - trb_slice
     - global route
     - -0.027
     - -0.029
     - -0.267
     - 0
     - -
     - 370,925
     - slice floorplan
   * - r05
     - trb_top
     - placement
     - +0.162
     - 0.000
     - -1.931
     - -
     - -
     - 264,957
     - top floorplan
   * - r06
     - trb_top
     - early IR
     - -
     - -
     - -
     - -
     - -
     - -
     - taps over the top column and channels hold
   * - r07
     - both
     - placement with scan
     - -0.342 / +0.054
     - -0.342 / 0.000
     - -
     - 0 (slice)
     - -
     - 376,129 / 319,906
     - scan chains per clock domain
   * - r08
     - both
     - placement
     - 0.000 / -0.280
     - 0.000 / -0.570
     - -
     - 0 (slice)
     - -
     - 374,049 / 318,972
     - formatter select register
   * - r09
     - trb_slice
     - sign-off (routed, GDS)
     - -2.205
     - -70.16
     - +0.04
     - 0
     - 0
     - -
     - ground strap of the east strip, formatter register
   * - r10
     - trb_top
     - detailed route
     - -0.001 (global route)
     - -0.001
     - -0.292
     - 0
     - 0
     - -
     - channel east of slice 3, blocked channels, wider column
   * - r11
     - trb_slice
     - sign-off (routed, GDS)
     - -0.975
     - -7.535
     - +0.015
     - 0
     - 0
     - -
     - RTL freeze; grid, gatesim and IR pass; setup and slew left for an ECO
   * - r12
     - trb_top
     - sign-off (routed, GDS; drc not ended)
     - -4.785
     - -75.37
     - -0.342
     - 0
     - not ended
     - -
     - antennas after detailed routing; derandomizer placement to fix
   * - r13
     - trb_slice
     - repair round, sign-off
     - -0.033
     - -0.052
     - +0.026
     - 0
     - 0
     - -
     - routed repair on fitted layer capacitance; clock-pin slew fixed
   * - r14
     - trb_top
     - repair round, sign-off
     - -0.805
     - -16.37
     - -0.201
     - 0
     - 0
     - -
     - derandomizer strip blocked, bank clocks on one leaf; hold on scan paths open
   * - r15
     - trb_top
     - hold round, sign-off
     - -0.785
     - -16.67
     - +0.007
     - 0
     - 0
     - -
     - hold on the extraction passes; gatesim fails on a wrapper assertion at time zero
   * - r16
     - trb_slice
     - five repair rounds, sign-off
     - +0.209
     - 0.000
     - +0.060
     - 0
     - 0
     - 357,497
     - shared ties, buf_4/buf_8 tree, BIST compare per macro; SIGNOFF PASS
   * - r17
     - trb_top
     - three repair rounds, sign-off
     - +0.334
     - 0.000
     - -0.005
     - 0
     - 0
     - -
     - designed clock trunks, long-net repeaters; hold 5 ps short on one path, 3 SRAM pins over slew
   * - r18
     - trb_slice
     - second repair round (clean checkout)
     - -
     - -
     - -
     - -
     - -
     - -
     - RSZ-0074 on a stale guide; rounds fall back to placement estimates
   * - r19
     - slice / top
     - make signoff from a clean checkout
     - +0.077 / +0.404
     - 0.000
     - +0.012 / +0.027
     - 0
     - 0
     - 409,642 / 343,764
     - nominal parasitics in the rounds close the top's hold and slew; one slice pin over capacitance, two top clock buffers over fanout
   * - r20
     - slice / top
     - r19 carried on: sixth slice round, top from placement, fourth top round
     - +0.073 / see record
     - 0.000
     - +0.012 / see record
     - 0
     - 0
     - 409,699 / 350,887
     - both levels SIGNOFF PASS; flat timing 19 ps short on one clk_bx path
   * - r21
     - slice / top
     - make signoff from a clean checkout (c71d245), 4 h 05 min
     - +0.028 / +0.114
     - 0.000
     - +0.012 / +0.045
     - 0
     - 0
     - 409,701 / 350,892
     - every check passed; the top's sign-off reads nominal slice views
   * - r22
     - slice / top
     - r20 carried on: top input-hold round, IR ECO on both levels, views at sign-off's capacitance
     - +0.072 / +0.173
     - 0.000
     - +0.013 / +0.040
     - 0
     - 0
     - 409,699 / 353,206
     - ECO configurations SIGNOFF PASS; slice drop 0.60 to 0.36 mV, top's worst not cleared
   * - r23
     - slice / top
     - make release from a clean checkout (81992be); cut off by the machine's shutdown
     - -0.088 / -
     - -
     - +0.055 / -
     - -
     - 0 / -
     - -
     - slice setup 88 ps short at slow on one mux select; a seventh slice round repairs setup by sizing
   * - r24
     - slice / top
     - make release from a clean checkout (05a86f1), 4 h 01 min
     - +0.120 / +0.234
     - 0.000
     - +0.055 / +0.038
     - -
     - 0 / 0
     - 409,621 / 353,735
     - release 1.0; every step passed, four configurations SIGNOFF PASS with the release bars
   * - r25
     - slice / top
     - make release rehearsed from a clean checkout (5577a20) on the replaced machine, stopped after the top's sign-off
     - +0.120 / +0.234
     - 0.000
     - +0.055 / +0.038
     - -
     - 0 / 0
     - 409,621 / 353,735
     - r24's figures repeat; path report and top BIST configuration tried on its build
   * - r26
     - slice / top
     - make release from a clean checkout (8aadc10), 3 h 27 min
     - +0.120 / +0.234
     - 0.000
     - +0.055 / +0.038
     - -
     - 0 / 0
     - 409,621 / 353,735
     - release 1.1; every step passed, four configurations SIGNOFF PASS with the release bars; top BIST 75.31 mW
   * - r27
     - trb_slice
     - two routed rounds on 1.1's RTL (36f552f), 6 threads
     - +0.364
     - 0.000
     - -0.013
     - 0
     - -
     - -
     - scripted clock trees (clk_core 1.347 ns, 0.272 ns routed); port buffers and the rounds' cells
   * - r28
     - trb_slice
     - sign-off (da8143e), 6 threads
     - +0.401
     - 0.000
     - -0.050
     - 0
     - -
     - 406,310
     - replicated selects; electrical failed on delay cells used as buffers in the first round
   * - r29
     - both
     - make release from a clean checkout (3a6ca33), stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped in the slice's routing once r28 showed the fault
   * - r30
     - slice / top
     - make release from a clean checkout (6ba69c5), slice signed off but for record
     - +0.401
     - 0.000
     - -0.050
     - 0
     - 0
     - 406,333
     - slice +0.616 / +0.022 ns at sign-off after two rounds; top's global route stopped (GRT-0116)
   * - r32
     - trb_top
     - r30's build (18e4229), global route without repair
     - -
     - -
     - -
     - 0
     - -
     - -
     - routed top at -5.959 ns; repair at global route needed
   * - r33
     - trb_top
     - r30's build (c965c19), repair in the post-route hook
     - -
     - -
     - -
     - 0
     - -
     - -
     - the detailed router refused the database as unrouted
   * - r34
     - trb_top
     - r30's build (4810f17)
     - +0.85
     - -
     - -
     - 3
     - -
     - -
     - 60 congestion rounds left 3 gcells over
   * - r35
     - trb_top
     - r30's build (7f12f9d), 150 congestion rounds
     - +0.85
     - 0.000
     - -0.070
     - 0
     - -
     - 358,705
     - top +0.417 / +0.051 ns after two rounds; electrical failed on 13 SRAM address pins
   * - r36
     - trb_top
     - r35's base, the two routed rounds again (06c6c31), sign-off with --record
     - +0.437
     - 0.000
     - +0.062
     - 0
     - 0
     - 359,219
     - a buffer beside each SRAM input over 0.476 ns in the first round, fan-out and capacitance repaired last in the second; sign-off passed, figures recorded
   * - r37
     - both
     - release run of 1.2, clean clone of 5428cd0, make release
     - +0.437
     - 0.000
     - +0.022
     - 0
     - 0
     - 359,219
     - every step passed in 1 h 58 min; the four configurations SIGNOFF PASS with the release bars
   * - r38
     - trb_top
     - routed, two rounds, on r37's placement and slice views
     - +0.414
     - 0.000
     - +0.019
     - 0
     - 0
     - -
     - rebuilt clock distribution: trunk, insertion and ``clk_axi`` met; the column's register tree 0.38 ns late once routed
   * - r39
     - trb_top
     - routed, two rounds, on r37's placement and slice views
     - +0.368
     - 0.000
     - +0.031
     - 0
     - 0
     - -
     - slow inner clock nets upsized on the extraction, finer SRAM trims; column 0.22 ns early, setup short of +0.40 ns
   * - r40
     - trb_top
     - signed off, on r37's placement and slice views
     - +0.627
     - 0.000
     - +0.063
     - 0
     - 0
     - 355,216
     - column lead 0.08 ns: every T5 target but the ``clk_core`` spread (0.463 ns); sign-off passed, figures recorded
   * - r41
     - both
     - release run of 1.3, clean clone of 85da560, make release
     - +0.616
     - 0.000
     - +0.022
     - 0
     - 0
     - 355,216
     - every step passed in 2 h 21 min; the four configurations SIGNOFF PASS with the release bars; the top reproduces r40
   * - r42
     - trb_slice
     - release 1.3's placed slice, tree stage with rehoming and pads, routed, two rounds swapping the pads
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``clk_core`` 1.239 to 1.486 ns at the first round: unpadded nodes fall early once extracted, where a swap cannot reach them
   * - r43
     - trb_slice
     - as r42, both rounds adding, swapping and removing pads
     - +0.286 (read)
     - -
     - -
     - 0
     - -
     - -
     - spread 0.130 ns, mean 1.394 ns; the rounds' repairs read clock nets without their extraction
   * - r44, r45
     - trb_slice
     - r43's rounds again, the second round's swaps before or after its setup repair
     - -
     - -
     - -
     - 0
     - -
     - -
     - setup repair still reads no violation: the stale-guide reroute drops the clock nets' extraction
   * - r46
     - trb_slice
     - r43's rounds again, the extraction read again after the stale-guide reroute
     - +0.446 (read)
     - -
     - -
     - 0
     - -
     - -
     - spread 0.135 ns, mean 1.404 ns, 4 ps over T4
   * - r47
     - trb_slice
     - r46 with the rounds aiming low in the window, views
     - +0.454 (read)
     - -
     - -
     - 0
     - -
     - -
     - ``clk_core`` 1.371 ns and 0.149 ns met; ``clk_bx`` spread 0.277 ns over its 0.25 ns
   * - r48
     - trb_slice / top
     - ``clk_bx`` balanced too (branch t4b, dc4a8ab); slice signed off with ``--record``; top from scratch on its views
     - +0.480
     - 0.000
     - +0.057
     - 0
     - 0
     - 408,042
     - slice meets T4 (``clk_core`` 1.335 / 0.149 ns, ``clk_bx`` 1.119 / 0.225 ns), SIGNOFF PASS; the top's global route stopped (GRT-0116, 1,110 gcells over on TopMetal1): not merged
   * - r49
     - both
     - ``make release`` at 4ef6b33 with fixes taken in while it ran: spares, extraction count, metal-only rehearsal
     - +0.322 (top)
     - 0.000
     - +0.044 (top)
     - 0
     - 0
     - 366,208 (top)
     - slice sign-off failed (a spare tie net partly extracted, two SRAM address pins over slew); top's setup short of +0.40 ns with its column tree late; the slice rehearsal's frozen, equiv, DRC and LVS passed
   * - r50
     - both
     - ``make release`` at f395562 with the metal-only fixes to 716ff61
     - +0.640 (slice)
     - 0.000
     - +0.019 (slice)
     - 0
     - 0
     - 410,613 (slice)
     - slice SIGNOFF PASS with ``--release`` (51.97% placed, 342 spares); the routed rounds' count caught 12,809 and 12,902 nets that lost their extraction and read it again
   * - r51
     - top
     - tree stage to views from r50's placed top: spares off the tree builder's sinks, late leaves only onto buffers
     - +0.386
     - 0.000
     - +0.063
     - 0
     - 0
     - 358,210
     - T5: ``clk_core`` 0.496 ns, ``clk_bx`` 0.413 ns; setup under +0.40 ns; not merged
   * - r52
     - top
     - r51 with the column leads changed; stopped after the tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clk_bx``'s column at its aim; ``clk_core``'s as r51's
   * - r53
     - top
     - r52 with ``clk_core``'s reserve within the split's limit, to views
     - +0.248 (round)
     - 
     - +0.061 (round)
     - 0
     - 
     - 
     - T5: ``clk_core`` 0.359 ns, ``clk_bx`` 0.412 ns, ``clk_axi`` 0.149 ns from ``clk_core``; not merged
   * - r54
     - top
     - r51 with a 0.50 ns delay line on ``clk_bx``, to views
     - +0.270
     - 0.000
     - +0.021
     - 0
     - 0
     - 360,630
     - T5: ``clk_bx`` 0.351 ns, ``clk_core`` 0.683 ns with its column 0.34 ns early; sign-off failed ``electrical`` (one pin at 306.8 fF against 300); not merged
   * - r55
     - top
     - r50's flow with late leaves only onto buffers, to views
     - +0.448
     - 0.000
     - +0.056
     - 0
     - 0
     - 357,790
     - T5: ``clk_core`` 0.497 ns, ``clk_bx`` 0.368 ns, no clock gate over two loads; top, its IR ECO and its top rehearsal SIGNOFF PASS (``record`` against r50's rows), the IR ECO database at +0.384 ns of setup against +0.40; merged
   * - r56
     - both
     - ``make release`` steps with ``--record``, clean clone of 2e111de
     - +0.238
     - 0.000
     - +0.065
     - 0
     - 0
     - 358,215
     - BIST start, ``clk_axi`` port skew, power window, setup margin 0.50; all six configurations SIGNOFF PASS and recorded; T5 ``clk_core`` 0.334 ns met, ``clk_bx`` 0.507 ns; top setup +0.238 / +0.234 ns against +0.40; top spare distance failed
   * - r57
     - both
     - r56 with ``clk_core``'s lead 0.04 and line 0.10, stopped in the first routed round
     - 
     - 
     - 
     - 0
     - 
     - 
     - first round: ``clk_core`` column -0.030 ns, ``clk_bx`` +0.160 ns; no better than r56
   * - r58
     - both
     - r56 with ``clk_bx``'s line 0.50, clean clone of 814b96a, stopped after the top's sign-off
     - +0.410
     - 0.000
     - +0.063
     - 0
     - 0
     - 
     - T5: ``clk_core`` 0.299 ns, ``clk_bx`` 0.487 ns; ``trb_top`` failed ``electrical`` (one pin at 314.2 fF against 300); not merged
   * - r59
     - slice
     - ``make release`` steps with ``--record``, clean clone of 273cd2c, stopped after the slice's sign-off
     - +0.608
     - 0.000
     - +0.022
     - 0
     - 0
     - 
     - SRAM diodes: strict antenna deck without a marker on the slice; ``trb_slice`` failed ``electrical`` (``A_ADDR[2]`` at 0.7245 ns, two pins at 303.2 and 302.9 fF); the second routed round's last fixes follow
   * - r60
     - both
     - ``make release`` steps with ``--record`` at 67d226f from r59's routed slice
     - 
     - 
     - 
     - 0
     - 0
     - 
     - slice configurations SIGNOFF PASS; the three top configurations failed ``electrical`` (``read_data[10]`` at 301.8 fF against 300); ``make kit-rules`` passed; the capacitance margin of the last fixes follows
   * - r61
     - slice
     - ``make slice-eco`` at 134d10a (without the diodes), ``make antenna-strict`` at 31f3988
     - 
     - 
     - 
     - 0
     - 
     - 
     - strict antenna deck FAIL: 10 markers, lane 0's ``A_DIN[3]`` gates at 220.5 against 200; shows the check finding the fault
   * - r62
     - both
     - ``make release`` steps with ``--record`` at 4d06499 from r59's routed slice, the top built three times
     - +0.407
     - 0.000
     - +0.042
     - 0
     - 0
     - 362,933
     - top cells off the slices by their nets' side before legalization (first two top builds stopped in global routing, 976 and 2,359 of overflow); all six configurations SIGNOFF PASS and recorded; top setup +0.407 / +0.402 ns; T5 ``clk_core`` 0.423 ns and ``clk_bx`` 0.576 ns missed; top spare distance failed (197.3 um); ``make kit-rules`` passed

Records: ``r01_window_choice.rst``, ``r02_slice_first_outline.rst``,
``r03_slice_tall_overflow.rst``, ``r04_slice_placed.rst``,
``r05_top_placed.rst``, ``r06_top_ir_early.rst``,
``r07_scan_placed.rst``, ``r08_formatter_pipeline.rst``, ``r09_slice_routed.rst``,
``r10_top_routed.rst``, ``r11_slice_signoff.rst``, ``r12_top_signoff.rst``,
``r13_slice_eco.rst``, ``r14_top_eco_signoff.rst``, ``r15_top_hold_round.rst``,
``r16_slice_rebuilt.rst``, ``r17_top_clock_design.rst``,
``r18_release_attempt.rst``, ``r19_clean_signoff.rst``, ``r20_closure.rst``,
``r21_clean_signoff.rst``, ``r22_input_hold_ir_eco.rst``,
``r23_release_attempt.rst``, ``r24_release.rst``, ``r25_rehearsal.rst``,
``r26_release.rst``, ``r27_slice_clock_tree.rst``,
``r28_slice_replicated_selects.rst``, ``r35_rehearsal.rst`` (r29 to r35),
``r36_top_electrical.rst``, ``r37_release.rst``,
``r38_top_clock_attempts.rst`` (r38 to r40), ``r41_release.rst``,
``r42_slice_clock_balance.rst`` (r42 to r48), ``r49_spares_metal_eco.rst``
(r49 and r50), ``r51_top_clock_spares.rst`` (r51 to r55), ``r56_main_line.rst`` (r56 to
r58), ``r59_kit_rules.rst`` (r59 to r62).
In r59 WNS, TNS and hold are the slice's sign-off run's, and r60 and r61
have none recorded.
In r51, r54, r55, r56, r58 and r62 WNS, TNS and hold are the top's sign-off run's, and in
r53 the last round's own read, marked "(round)". In r09 and r11 to r26, WNS, TNS and hold are the sign-off run's, on extracted
parasitics. In r38 and r39 they are the routed last round's, read on its
extraction at sign-off's capacitance without sign-off, and in r40, r41 and
r48 the sign-off run's. In r43 to r47, "(read)" marks the ``func`` setup
of a timing session of its own on the last round's extraction, which is no
project check (``r42_slice_clock_balance.rst``). In r07 and r08 the
slice's figure comes first.
