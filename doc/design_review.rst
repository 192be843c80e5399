.. ---------------------------------------------------------------------------
.. design_review.rst    Monywa-TRB design review findings and cover
.. ---------------------------------------------------------------------------

##########################
Monywa-TRB design review
##########################

The plan was checked against the requirements by working concrete cases through
it, at the limits, on errors and at mode changes, and by recomputing its
budgets. Each finding below was shown with a failing case. Findings R1 to R12
concern the plan. S1 to S4 were found later in the details of the interfaces,
and F1 to F13 while the design was built, placed, tested and closed. C1 to C8
were found in the routed levels of runs r13 and r15, V1 to V5 in the
verification and records left open at release 1.0, and T1 to T7 in the
margins, clock trees and supply of release 1.1 (run r26). M1 to M6 are the
items of the spare cells, the routed rounds' open faults and the metal-only
change path after release 1.3, and N1 to N5 the faults found in their plan.
Every fix is part of the Monywa-TRB specification and interface, and a finding
stays open until the test or run that covers it passes. The review was made at
the planned window W = 5, which was set to 7 at the first synthesis. The cases
below are restated at the built W = 7, where each still fails without its fix.

The findings are listed in the table below. Runs of the top-level testbench are
named by their ``+test`` value, flow runs by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 16 27 7 27 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Events of odd length stay in the derandomizer
     - At W = 7 a window with one object in slice 0 makes a 15-beat event.
       With writes in pairs only, its trailer waits for the next event, and the
       last event of a run is never sent.
     - high
     - One beat pointer per side with the bank in bit 0, so pairs may straddle
       two addresses. A lone last beat is written and read alone, and
       occupancy counts beats.
     - ``+test=sparse``, ``+test=full``
   * - R2
     - Nothing stored marks the end of an event for ``ro_last``
     - The 64-bit banks have no spare bit, so a 15-beat event followed by a
       70-beat one reads back as 85 beats without a boundary.
     - high
     - The read side counts the event's length from the window length and
       flags in header 0 and from each fragment's mask word.
     - ``+test=sparse``, ``+test=backpressure``
   * - R3
     - ``trg_busy`` falls while the accept path is still in reset
     - With ``rst_core_n`` pulsed alone, occupancy and busy clear while the
       accept FIFO's write side is held in reset. Accepts at crossings 3 and 6
       are lost and counted nowhere.
     - high
     - ``trg_busy`` resets to 1 and stays high during every reset and BIST run
       until a ready flag from ``clk_core`` has been synchronized back.
     - ``+test=reset_core``, ``+test=reset_bx``, ``+test=reset_axi``,
       ``+test=reset_all``
   * - R4
     - A ``clk_bx`` reset alone lets stale buffer data pass as valid
     - The crossing counter is at 300 when ``rst_bx_n`` pulses. An accept ten
       crossings later at latency 500 reads addresses 19 to 25, which still
       hold crossings from before the reset.
     - high
     - A fill counter of crossings written since the reset, saturating at 512,
       marks every window that reaches further back as lost. The synchronized
       reset aborts reads in flight.
     - ``+test=reset_bx``
   * - R5
     - The staging does not fit in the SRAM pin channel
     - At W = 7 one facing pair needs 896 staging and 64 read-data flip-flops
       (61,000 um2) in an 80 x 685 um channel of 54,840 um2, 111% before
       halos, with 896 outputs on about 380 tracks.
     - high
     - Only the read-data registers stay in the channel (``B_DOUT`` drives at
       most 0.064 pF). The staging moves to a logic column of about 400 um, and
       the strip grows to about 5,600 x 1,300 um.
     - ``make slice-check`` (channels: only the 128 read-data registers) and
       ``make slice-report`` (channel density 16.6% and 17.0%), run r07
   * - R6
     - BIST on every macro at once exceeds the signed-off power
     - March C- on four two-port macros at 115 MHz draws about 18 mW a slice,
       from the macro Liberty, against about 8.4 mW of memory power in the
       power virus. ``mbist`` would run on a supply that was never analysed.
     - high
     - Each engine tests its macros one at a time, about 4.5 mW a slice.
     - power of ``+test=bist`` on the final netlist against ``+test=workload``
       (not run yet: it needs the routed netlists)
   * - R7
     - Entering BIST breaks the macro's idle rule and corrupts held events
     - The macro allows no access in the cycle before and after a BIST enable
       changes, but port A writes every crossing on ``clk_bx``. A start with
       300 beats held would also send March patterns as events.
     - high
     - A start is taken only with the run disabled and the data path empty.
       Busy stays high, a ``clk_bx`` handshake keeps port A idle for a crossing
       around each switch, and the fill counter restarts after the test.
     - ``+test=bist``, ``+test=reset_core``, and the ``bist_enable_idle``
       assertion in both SRAM wrappers, which every run checks
   * - R8
     - The AXI slave completes transfers to core logic held in reset
     - With ``rst_core_n`` asserted alone, a write of the BIST start gets OKAY
       and is dropped, and software waits for done forever.
     - medium
     - The core's synchronized reset reaches the slave, which answers SLVERR
       to core-side registers while it lasts. The start bit stays set until
       the core takes or rejects it.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_all``
   * - R9
     - The accept-to-staging margin was 0.13 cycle
     - The first core edge can fall about 0.6 ns after the ``clk_bx`` edge and
       miss the synchronizer, and the read-data and staging ranks are separate
       stages. This gives 9.87 + W cycles from the port against 10 + W.
     - medium
     - The first read address goes from the broadcast straight to ``B_ADDR``,
       giving about 8.9 + W. No stage may be added without a new budget.
     - the ``pop_latency`` and ``staging_latency`` assertions in every run,
       over a random clock phase per seed (seeds 1 to 30); the two
       synchronizer stages between them are fixed by construction
   * - R10
     - Slices that count their own write address can slip
     - If slice 2 leaves its ``clk_bx`` reset one edge late, an accept reads
       crossings 199 to 205 there and 198 to 204 elsewhere, with a correct
       CRC in every fragment.
     - medium
     - The top's crossing counter addresses every latency buffer through the
       slice port ``bx_waddr``.
     - ``+test=full``, ``+test=reset_bx``
   * - R11
     - ``trg_bx`` never reaches the event header
     - Only the 9-bit pointer crossed into ``clk_core``, so an accept with
       ``trg_bx`` = 3,000 had no way into header 0.
     - medium
     - The accept FIFO entry carries ``trg_bx``.
     - ``+test=full``
   * - R12
     - Supply taps sit over slices, where the top has no north-south metal
     - Taps at one sixth, one half and five sixths of the length fell over
       slices 1 and 3. With north-south current only in the top's channels the
       estimate was about 11 mV of the top's share before vias.
     - medium
     - The taps move over the top column and channels 0|1 and 2|3. The IR
       limit is shared as 1.0% for the top and 0.6% for a slice.
     - ``make top-ir``, run r06: the top grid at its first placement with the
       taps as the only sources
   * - S1
     - A registered ``ro_ready`` cannot sustain one beat per cycle
     - When ``ro_ready`` passes a register before use, the output stage learns
       of a stop one cycle late. It must then either overwrite a beat the link
       has not taken or leave every second cycle empty.
     - high
     - ``ro_ready`` drives the enables of the output register and its prefetch
       buffer directly. The outputs themselves still come from flip-flops.
     - ``+test=workload`` (beats per cycle), ``+test=backpressure``
   * - S2
     - A ``clk_bx`` reset leaves a started event without its fragments
     - The builder has written header 0 of an event when ``rst_bx_n`` pulses.
       The readers stop, and without framing the builder waits for fragments
       that never come or the event leaves short.
     - high
     - The synchronized reset is broadcast once to every reader as
       ``acc_abort``. An aborted fragment is still framed, with mask 0 and the
       lost bit, and the trailer carries ``DATA_LOST``.
     - ``+test=reset_bx``
   * - S3
     - A core reset during BIST leaves test patterns that look valid
     - The reset clears the controller in mid-test. Writes resume with the fill
       counter still counting, so windows read March patterns as data, and
       the BIST enable falls in the same cycle as the memory enable.
     - high
     - The fill counter is cleared when BIST takes port A and held at 0 until
       writes resume. The BIST enable clears one cycle after the memory
       enable, and busy stays high until then.
     - ``+test=reset_core``, ``+test=reset_all``
   * - S4
     - The outcome of an accept that breaks a rule was undefined
     - Accepts at crossings 0 and 1 break the 1-in-3 rule. Whether the second
       is numbered, built or dropped was open, and so was the fate of an accept
       that meets a full accept FIFO.
     - medium
     - Every accept taken while busy is low is numbered. A rule breaker is
       built and flagged ``RULE``. An accept that finds the FIFO full uses up
       its number, the next queued event carries ``ACCEPT_LOST``, and
       ``LOST_COUNT`` counts it.
     - ``+test=rules``
   * - F1
     - The overwrite horizon was counted from the pop
     - An accept queued behind a stalled head is not aged. At latency 500 it
       can wait past the 25.8 cycles after which its oldest crossing is
       rewritten, and its window is then read as valid data.
     - high
     - Each accept FIFO entry has its own age in ``clk_core``, counted from
       the cycle its write pointer is seen there. The head is read as lost
       once its age reaches ``HORIZON``.
     - ``+test=rules``, ``+test=overlap``
   * - F2
     - At W = 7 the third accept of a tightest legal group loses its window
     - Accepts at crossings 0, 3 and 25. Slice 3 holds a staging buffer until
       the three fragments ahead of its own have passed the chain, about 70
       cycles an event, so the third window finds no free buffer within the
       horizon and is built with ``DATA_LOST``.
     - high
     - A buffer of one full fragment (2W + 1 beats) after each formatter
       frees the staging buffer as soon as the fragment is formatted.
     - ``+test=workload``, ``+test=rules``, seeds 21 to 28 (run r01)
   * - F3
     - The AXI slave completed handshakes while held in reset
     - The ready outputs reset to 1, so a read issued during ``rst_axi_n``
       was taken and never answered.
     - medium
     - The ready outputs are low in reset and rise one ``clk_axi`` cycle
       after it ends.
     - ``+test=reset_axi``
   * - F4
     - Logic between the two SRAM pairs cannot reach the pin channels
     - In the 1,260 um tall slice the placer put staging registers in the band
       between the pairs. Over a macro only Metal5 is free and it runs east to
       west, so global routing overflowed by 65,325.
     - high
     - The band is a hard placement blockage, and the logic column is widened
       by its area.
     - runs r03 and r04, ``make slice-check``
   * - F5
     - Repair buffers were left off the supply nets
     - The setup repair after legalization added buffers after the grid's
       global connection, leaving 4,358 supply pins unconnected.
     - high
     - The placement hook runs ``global_connect`` after its repairs, and the
       floorplan check fails on any supply pin off its net.
     - ``make slice-check`` (supplies)
   * - F6
     - The synchronized core reset could not cross the strip in one cycle
     - At the first top placement the four slices' ``rst_core_n`` inputs
       missed setup by up to 2.52 ns, because each slice fanned the reset
       out to about 3,500 flip-flops straight from its port.
     - medium
     - Each slice registers its core and crossing resets on arrival and fans
       out from that register, one cycle later than the top.
     - run r05, every ``+test`` run
   * - F7
     - The repair rounds timed other parasitics than sign-off
     - Sign-off extracts once and scales the capacitance by 1.12 at slow and
       0.88 at fast through the SPEF's ``C_UNIT`` header. The rounds scaled
       it to 1.12 at slow and, by an error in ``extract.tcl``, to 0.79 at
       fast, so at fast the clk_bx trunk to slice 3 read 52 ps early and the
       last top round took as met (+0.035 ns) a hold path that sign-off
       failed by 5 ps (r17).
     - high
     - ``extract.tcl`` gives each corner its own factor. The fix first set
       both factors to 1.0, on the mistaken reading that sign-off's three
       files, equal but for that header, were nominal (runs r18 to r22; see
       F11); the factors are now 1.12 and 0.88, and the top repairs slew and
       capacitance with a 20% margin.
     - run r19 (the top's hold and slew pass), r20; the files of run r22
       equal sign-off's at slow within 0.001%
   * - F8
     - The top's Liberty came from its first repair round
     - ``make top-views`` read the database of the first of three rounds, so
       the top's timing model missed the hold cells and repairs of the later
       two.
     - medium
     - The views are written from the last round's database, and
       ``make handoff`` writes the model from the flat netlists and compares
       it with flat timing at the ports.
     - run r20, ``make handoff``
   * - F9
     - The top's hold rounds read input budgets from another mean than flat
       timing
     - Flat timing counts a port budget from the mean clock arrival over
       every register of the block, the slices' included; the top's rounds
       and sign-off count it from the top's registers alone. At the fast
       corner the slices' registers are clocked 0.12 to 0.155 ns before the
       top's (r20, tree stage), so ``bx_algo[50]`` into a column register
       read +0.014 ns in the last round and sign-off and -0.019 ns in flat
       timing (r20). A 60 ps hold margin in that round did not reach it.
     - medium
     - The fourth top round repairs hold on a copy of the constraints whose
       minimum input delays are 0.1 ns earlier, and writes the original
       budgets back. Flat clk_bx hold at fast is +0.033 ns (r22).
     - ``make flat-timing``, run r22
   * - F10
     - The IR ECO's via stacks overlapped on a rail
     - The slice's ECO put 4 um stacks of the grid's vias 2.88 um apart on
       one Metal1 rail; their cuts merged, and sign-off's DRC failed on 43
       Via1 to Via4 widths, 14 TopVia1 widths and their spacings (r22).
     - high
     - Stacks on one rail keep their pads and a TopVia1 space apart, and a
       stack's metal and cuts keep their clearance from every shape, its own
       net's included. The slice ECO's DRC then passes.
     - ``signoff/trb_slice_eco.toml`` (drc), run r22
   * - F11
     - The slice's views and the own timing checks read nominal parasitics
     - With the factors of F7 at 1.0, the slice's slow and fast views, flat
       timing, the boundary comparison and the hand-off model all read the
       nominal extraction, while sign-off reads 1.12 and 0.88 times it. On
       run r22's databases the acc_* paths into the slices meet setup at
       slow by 0.704 ns in flat timing at nominal and by 0.192 ns at
       sign-off's capacitance; the top through the nominal views (the
       boundary comparison) read 0.688 ns.
     - high
     - The factors are 1.12 and 0.88 again, flat timing and the hand-off
       read each corner's own extraction, and the hand-off gives a SPEF per
       corner. On run r22 with views at those factors the boundary
       comparison reads acc_* setup 0.173 ns against flat 0.192 ns, flat
       timing passes in every mode (clk_bx hold +0.013 ns at fast, clk_core
       setup +0.072 ns at slow), and the top's ECO sign-off is run against
       those views. Run r24, the first whole run at these factors, passes
       every check: the boundary comparison within 32 ps, flat timing with
       clk_bx hold +0.038 ns at fast and clk_core setup +0.120 ns at slow,
       and the top's sign-off at +0.234 ns setup and +0.038 ns hold.
     - runs r22, r24
   * - F12
     - The top balanced its column against the slice's nominal clock
       arrivals
     - F11's fix reached the slice's Liberty views but not the clock report
       beside them, from which the top's tree takes the slice's mean
       insertion: it still read the nominal extraction at every corner. On
       run r22's ECO slice at slow the mean clk_core insertion is 2.152 ns
       there and 2.224 ns at sign-off's capacitance (clk_bx 1.346 and 1.388
       ns), so the column's delay line aimed 72 ps early.
     - medium
     - The clock report reads each corner's extraction, as the views do
       (commit cba8e55). In run r24 it gives 2.225 ns for clk_core at slow,
       which the top's tree balances against, and the top's sign-off passes.
     - run r24
   * - F13
     - The slice's rounds never repaired setup on the extraction
     - The first two rounds repair setup on global-route estimates and the
       last four repair only hold on the extraction. In runs r23 and r24 the
       extraction after the third round read a mux select of the formatter
       88 ps short at
       sign-off's slow corner (``u_formatter.sel_low[16]`` to
       ``pick_low[7]``, buf_1 fanout buffers at 1.1 ns of slew), and the
       later rounds read it and left it.
     - high
     - A seventh round repairs setup on the extraction by sizing alone, so
       that every net keeps its wires, then hold (commit 05a86f1). In run
       r24 it upsized one cell, routed two nets again and took the slice
       from -0.088 to +0.120 ns at sign-off.
     - run r24
   * - C1
     - The top's ``clk_core`` tree was not designed
     - Run r12 measured ``clk_core`` at the top's registers from 4.82 to 6.43
       ns at slow, derandomizer bank 0 1.09 ns before the mean. In r15 the
       register tree carried 36 delay buffers (3.6 ns) to meet the macro
       tree, the skew was 1.427 ns, nine registers sat on trunk nets at 697
       ps clock-pin slew, and hold repair put delay cells on setup-critical
       paths.
     - high
     - A trunk per clock from its port along the channels to a root between
       slice 0 and slice 3, with equal branches to the slice pins and the
       column's trees leaving at the root, and a delay line matching the
       column's mean to the slices'. Skew over all registers 0.383 ns at
       the tree stage of r17, 0.686 ns in r20 and 0.437 ns in r21 on
       clk_core, 0.677 ns on clk_bx in r21 (target 0.35 ns, missed; open).
       A slice's own registers spread 0.42 ns on clk_core and 0.66 ns on
       clk_bx at slow, so the target needs the slices' trees reworked.
       Clock-pin slew at most 0.116 ns, hold cells 3,381 to 275 (r17), 400
       (r20) and 453 (r21).
     - ``make top-clocks``, runs r17, r20 and r21
   * - C2
     - The slice's timing model disagreed with flat timing
     - Flat timing (r15) failed ``clk_core`` setup by 1.020 ns on ``acc_*``
       into the slices, while the top's sign-off read -0.260 ns on the same
       path. The flat netlist left out the antenna diodes that the SPEF
       names, and read another revision of the cell Liberty (0.45 ns
       pessimistic). The model kept the SDC's driving cell on the clock
       port, set the derates aside and measured its checks at zero input and
       clock slew (0.59 ns optimistic).
     - high
     - The model is written without driving cells and port delays, over
       four clock transitions, with setup and hold measured again with
       derates over input transitions of 0 to 4 ns. Flat timing reads the
       netlists with their diodes and fails on partial annotation.
     - ``make boundary-compare`` (fails on the placed abstract and on the
       r15 views), runs r16, r17 and r21; at sign-off's capacitance r22
       (F11)
   * - C3
     - The slice's BIST compare sat behind the macro select
     - Run r13 missed setup by 0.033 ns from ``u_bist.macro[1]`` to
       ``u_bist.fail[2]``: the select drove a 128-to-32 multiplexer ahead of
       the 32-bit compare. The compare already reads the registered word.
     - low
     - Each macro's registered word is compared on its own, and the select
       gates only the sticky flag. The March length is unchanged (the BIST
       window of ``+test=bist`` is 42,158.7 to 220,858.3 ns before and
       after).
     - run r16, ``+test=bist``, ``+test=bist_fault``
   * - C4
     - Long nets reached the slices undriven
     - In r15 six antenna cells beside slice inputs (each reported twice)
       reached 3.61 ns slew against 2.507: ``scan_en`` and ``test_mode`` ran
       2.7 to 5.5 mm from one buffer, since the slice's view gives its
       inputs no slew limit and the resizer leaves constant nets alone after
       placement. In the slice, single-strength port buffers drove logic
       1.2 mm away (372 fF against 300).
     - medium
     - A repeater every 600 um along a planned path of every signal net at a
       slice pin, placed before the antenna cells. In the slice, no pin is
       over capacitance after its repair rounds (r16); stronger drivers on
       its long input nets were tried at placement and not adopted.
     - runs r16 and r17
   * - C5
     - The SRAM wrappers' idle assertion fired from a random start
     - In the top's gate-level run r15 from the second random start,
       ``bist_enable_idle`` fired at 22 ns, because a reset register that
       started high armed the check before the core reset reached the slice.
     - medium
     - The check is held off until the reset has been seen low and
       released.
     - ``make sram-assertion-check`` (the old wrappers fail it at 25 ns),
       gatesim of runs r16 and r17
   * - C6
     - Cell overhead at both levels
     - The routed slice of r13 was at 64.4% utilization against 52% at
       placement, with 4,426 tie cells (3,586 on the reset pins of registers
       without a reset) and a clock tree of 78,600 um2, mostly
       ``sg13g2_buf_16`` under the clock gates.
     - medium
     - Neighbouring constant macro pins share a tie, placed registers share
       one per 40 um tile up to the fanout limit of 8, and the slice's tree
       uses ``sg13g2_buf_4`` and ``sg13g2_buf_8``. The south channel,
       40.32 um, is rounded down to the row pitch (39.90 um).
     - ``make cell-classes channel-widths``, runs r16 and r17
   * - C7
     - The routed-database repair was fragile
     - The r14 repair session ended on an error because its script was
       edited during the run, and a second slice repair round failed in
       global routing (GRT-0116, RSZ-0074).
     - medium
     - Each repair step runs a copy of ``flow/``. A round routes again the
       nets whose stored guides miss a pin, writes fresh guides, and removes
       diodes left far from every other pin of a split net. The clean run
       r18 still stopped in the second slice round on RSZ-0074 (a pin's
       centre just outside a guide that its box touched); a round now repairs
       on placement estimates when the resizer reports it.
     - runs r16, r17, r19 (from a clean checkout: five slice rounds and
       three top rounds, the fallback taken once), r20
   * - C8
     - The top missed setup on the builder's data path
     - Run r15 missed setup by 0.785 ns on 48 endpoints from
       ``algo_index`` to ``bd_data``. The launch register was clocked through
       the delay chain at 5.14 ns, two hold cells (1.56 ns) sat on the path
       and a chain of ``sg13g2_buf_1`` fanout buffers drove it.
     - medium
     - With the designed tree (C1) and repeaters (C4) the path meets setup;
       no RTL change was needed. Sign-off setup is +0.334 ns.
     - run r17
   * - V1
     - A top-level mutant in the slice's formatter survives
     - Mutant 91 sticks ``!frag_valid`` at 0 in ``out_advance`` of slice 1's
       formatter, so the output register loads only while the fragment
       buffer behind it is ready. It acts only when that buffer is full
       exactly at a fragment boundary, with the output register empty and
       a beat waiting. The slice then runs one beat behind until the buffer
       drains, and a two-beat fragment frees its staging buffer one to five
       cycles late.
     - low
     - No check at the top's ports can see it, so it stays open; no design
       change. The lag hides behind the beats already queued, since the
       formatter outruns the builder, and a late staging release could
       delay only an accept two events behind the oldest, which the
       builder's two queued descriptors hold back until the slice has
       drained. Compared cycle by cycle at every top output with the
       mutant planted: the twelve runs, 5,995 runs of an exploratory test
       that is not kept in the repository, with dense and rule-breaking
       accepts, long ``ro_ready`` stalls and derandomizer-full
       stalls (the mutant's state reached in at least 889, the staging
       release moved in 20, no output moved), and 451 runs of sign-off's
       own mutated netlist. This is simulation, not a proof. At the slice's
       ports the late release shows in ``acc_ready``, which does not count
       for the top.
     - Top mutants: 30 of 30, control 19 of 20 (run r26)
   * - V2
     - The assertion ``staging_latency`` fired on short aborts
     - The window reader's accept-to-staging assertion was disabled only
       while ``acc_abort`` was high. A pulse of 1 to 11 cycles that ends
       before the check cuts the read short, and the assertion then fires
       on the missing staging write: the slice bench's abort sweep stops at
       88,850 ns on ``g_latency[7]``.
     - low
     - The disable also covers the n cycles before the check, through an
       abort history that exists only outside synthesis (commit ecb3f2c).
       The synthesized netlists of both levels are unchanged (slice
       ``1_2_yosys.v`` sha1 a49dab83, top 5777b4b1, the same before and
       after).
     - Slice ``+test=abort`` (1,100 pulses of 1 to 11 cycles over every
       offset of two full windows at accept spacings of 3 to 9 cycles, 2,200
       fragments judged), ``make staging-assertion-check`` (the old
       assertion fails the abort run, the new one fires on a copy with the
       access step one register late)
   * - V3
     - Two slice mutants survive the slice's own bench
     - Survivor 9 leaves the slice's ``clk_bx`` input register without its
       reset. Survivor 27 lets a lost window read the latency buffer
       (``start_lost`` stuck at 0 in ``sram_read``).
     - low
     - No port sequence within the specification shows either, so both stay
       open. Survivor 9 changes only the word held at the last reset edge
       and the edge after it, which reaches the buffer only if ``bx_wen`` is
       high in the first two edges after ``rst_bx_n`` rises. The interface
       now excludes that, and the top writes first at the seventh edge.
       Tried with the mutant planted: a first write at the first edge
       (caught, outside the specification), the second and the fourth (no
       difference). Survivor 27 changes only ``B_DOUT``, the read register
       and a staging line whose mask the lost close clears, and the macro
       model has no read-write conflict. Tried: the twelve runs (707 extra
       reads in the abort run) and 40 lost windows aimed at the address
       being written, then read back, each compared cycle by cycle with the
       unchanged RTL. A lost window just before a BIST start was not run.
       The probe bench bound into the macro models catches 27, but it does
       not count at a release.
     - Slice mutants: 28 of 30 by the slice's own bench, control 20 of 20
   * - V4
     - The release record held no timing path
     - Release 1.0 recorded each level's worst slacks only. Which paths
       bind, how their clocks arrive and whether cells or wires make their
       delay could be read only from a build.
     - low
     - ``make release-paths`` reports, from each level's sign-off netlist
       and extraction, the three worst ``func`` paths for setup at slow and
       hold at fast and the worst of ``shift`` and ``mbist``, with the clock
       arrivals and the data path's cell and wire delay, and fails when its
       worst slack lies more than 5 ps from sign-off's. On run r26 every
       worst slack agrees within 4.5 ps. The run record gives the paths
       and what limits each.
     - ``make release-paths`` on runs r25 (refused a line it did not read
       until commit 3cec0ac) and r26, ``runs/r26_paths.txt``
   * - V5
     - The top column's utilization was not measured, and the top's BIST
       check read an estimate
     - The cell-class script gave the top's utilization over all rows,
       channels included (33.2% routed in run r26), which says nothing of
       the column against its 52% target. The top's BIST configuration
       added 15.67 mW a slice, an early estimate, where the slice's own
       BIST run measures 14.29 mW.
     - low
     - The script splits the top at the west edge of slice 0 and gives the
       column's cells over the column's rows less macros, halos and hard
       blockages, and the channels' cells apart. In run r26 the column is
       at 48.1% placed (14,524 cells), 53.2% after the tree and 54.2%
       routed (16,537 cells), where the tree (1,339 cells), repair and hold
       buffers come on top of the synthesized fill; the channels hold
       2,551 cells at 5.3%, most of them antenna cells and repeaters.
       ``make signoff-bist`` now writes the top's BIST configuration from
       the slice's BIST report (``scripts/bist_top_config.py``, which fails
       on a missing or failed report). In run r26 the slices read
       14.29 mW and the top's BIST run draws 75.31 mW with a drop of
       1.58 mV, against 80.85 mW and 1.64 mV at the estimate (run r24).
     - ``make cell-classes`` and ``make signoff-bist`` in run r26
   * - T1
     - Slice select registers drive their loads through chains of weak
       buffers
     - Run r26's worst ``func`` setup path at slow runs from
       ``u_reader.head`` to ``u_formatter.pick_low[15]`` at +0.120 ns: 7.9 ns
       of data path, 4.2 ns of it in nine ``sg13g2_buf_1`` and ``buf_2``
       fan-out buffers in series to the multiplexers of the 28 staged
       objects. ``u_fragment_fifo.rd_ptr`` to ``u_chain.dn_data`` (+0.280 ns)
       and, on the same netlist, ``forward`` to ``up_ready`` (+0.380 ns) and
       ``sel_first`` to ``pick_low`` (+0.483 ns) follow the same pattern.
     - medium
     - Each select is copied in the RTL, every copy loaded by the same
       next-state signal and kept apart in synthesis by a ``keep`` on its
       own register block: ``head`` once per word bit (32 copies of 28
       multiplexers), a one-hot read pointer in two copies, eight copies of
       ``forward`` and four of ``sel_first``. Ports, latency and the stage
       table are unchanged. The copies are ordinary scan flip-flops (3,527
       on ``clk_core``, 73 under the six chains' limit).
     - Slice bench and top bench unchanged and passing, mutants 29 of 30
       and 20 of 20 (slice), 30 of 30 and 19 of 20 (top); placed paths from
       the copies +2.4 to +3.4 ns (were +0.13 to +1.1); run r28
   * - T2
     - ``ro_ready`` reaches the readout register through a chain of
       buffers
     - Run r26's worst top ``func`` setup path at slow runs from the input
       ``ro_ready`` to ``u_readout.ro_data[19]`` at +0.234 ns: after the
       3.5 ns input budget, an input ``sg13g2_buf_1``, a ``buf_2`` at
       201 fF and six buffers in series (2.1 ns) to the enable multiplexers
       of 65 register bits.
     - medium
     - ``ro_data`` loads through a clock gate whose enable is the load
       condition, so ``ro_ready`` drives that gate, the enables of
       ``ro_last``, ``ro_valid``, the read index and the level counter,
       whose two next values are formed ahead of it. The slice's ports get
       an ``sg13g2_buf_4``; the top keeps release 1.1's port buffers, since
       with a ``buf_4`` at each of its ports its global route stopped on
       congestion (run r30), so ``ro_ready`` still enters through an
       ``sg13g2_buf_1``. The port behaviour is unchanged.
     - Top bench unchanged and passing; run r35: +0.785 ns from ``ro_ready`` to
       the clock gate's enable; run r37: +0.812 ns at slow
   * - T3
     - Repair left no margin, and the routed levels took seven and four
       rounds
     - The slice's placement and tree stages repaired setup to margins of
       0.05 and 0 ns with fan-out trees from ``sg13g2_buf_1``, so its placed
       WNS was 0.000 ns and it reached +0.120 ns only after seven routed
       rounds (run r26). The top repaired to 0 ns and took four rounds.
     - medium
     - At both levels, fan-out trees and setup repair start at
       ``sg13g2_buf_4`` (a stage of eight loads about 0.2 ns at slow, against
       0.36 to 0.60 ns for ``buf_1``), delay cells serve hold alone, every
       repair aims at +0.40 ns of setup and 0.05 ns of hold over the
       uncertainty, and each level has two routed rounds on the extraction:
       slew, capacitance and hold, then setup by sizing and hold. Run r28's
       first round showed that, with ``buf_1`` and ``buf_2`` left out, the
       fan-out repair took delay cells (fixed in commit 6ba69c5). At the
       top, run r35 left 13 SRAM inputs at up to 0.663 ns of slew (0.5952
       allowed) at the end of 500 um wires that the placement estimates
       read short and the extraction-based ``repair_design`` does not see;
       the first round now puts an ``sg13g2_buf_4`` beside each SRAM input
       over 0.476 ns, and the second round repairs slew, capacitance and
       fan-out after its setup and hold repair (commit 06c6c31).
     - Runs r27, r28, r30 (slice: +0.401 ns placed, +0.548 ns at the tree
       stage, +0.616 ns at sign-off after two rounds), r35 (top: +0.417 ns
       after two rounds, electrical failed) and r36 (top: +0.437 ns and
       +0.062 ns after two rounds, worst SRAM pin 0.516 ns, sign-off
       passed)
   * - T4
     - The slice's clock trees were not designed
     - In run r26 ``clk_core`` reached the slice's flip-flops at 2.225 ns
       mean at slow through four root delay buffers and 14 levels of
       fanout-1 wire buffers (100 um buffer distance), spread 0.330 ns;
       ``clk_bx`` 1.385 ns and 0.470 ns. Each clock gate's 128 staging
       registers are placed by bit over the whole logic column, so each
       gate had a tree seven buffers deep.
     - medium
     - Each clock gate is cloned per eight nearby registers, and both trees
       are built by script: leaf and second-level groups bottom up (120 and
       300 um half perimeter), the rest top down by halving the loads three
       times a level, with at most eight loads a driver and no wire
       buffers. The SRAM clock pins are driven one leaf stage early, a
       designed offset (specification, section 9.4). The ``clk_core`` spread
       stays over its 0.20 ns: the branch that takes in the read-data
       registers of the SRAM pin channels arrives last through the tree's
       longest wires. Tried three ways (the tree builder's settings, the
       builder on cloned gates, the scripted tree, also with branch sizing);
       open. A fourth way, pads ahead of the nodes that drive leaf buffers,
       balanced on each routed round's extraction, met T4 on the routed
       slice (run r48), but the top did not route on that slice's views;
       it is kept as a patch and not merged
       (``runs/r42_slice_clock_balance.rst``).
     - Runs r27, r28 and r30: ``clk_core`` 1.288 ns mean and 0.374 ns
       spread at slow on the routed slice (target 1.4 and 0.20 ns),
       ``clk_bx`` 1.064 and 0.215 ns (1.2 and 0.25 ns), the SRAM pins -0.10 to
       -0.03 ns and -0.17 to -0.12 ns from the flip-flop mean; run r48
       (not merged): ``clk_core`` 1.335 and 0.149 ns, ``clk_bx`` 1.119 and
       0.225 ns, SRAM pins -0.157 to -0.151 ns and -0.237 to -0.117 ns
   * - T5
     - The top's clock distribution adds 2.6 ns and spreads the slices'
       trees
     - In run r26 the top reached its own flip-flops on ``clk_core`` at
       4.68 ns mean at slow, 2.6 ns of it along the trunk to the slices'
       pins, and spread 0.468 ns on ``clk_core`` and 0.690 ns on ``clk_bx``
       over all flip-flops (finding C1).
     - medium
     - Trunks of ``sg13g2_inv_16`` every 700 um on Metal5 and TopMetal1,
       matched branches to the slices, the column's way back as long as a
       slice's path, ``clk_axi`` on ``clk_core``'s column path, and the
       column's domain pads, delay lines and SRAM branches trimmed on each
       routed round's extraction after its slow inner nets are upsized.
       In the flow from release 1.3; release 1.2 kept release 1.1's
       distribution.
     - Runs r38 to r41: at slow on the routed top of r41, ``clk_core``
       reaches the farthest slice pin in 1.386 ns and the top's flip-flops
       in 2.507 ns, ``clk_axi`` within 0.013 ns of it, the SRAM pins
       within 0.096 ns of their offsets, ``clk_bx`` spreads 0.296 ns and
       ``clk_axi`` 0.037 ns over every flip-flop. ``clk_core`` spreads
       0.463 ns, inside the slices' own 0.434 ns range (T4) (open; r37:
       2.473 ns, 3.982 ns, 0.235 ns, 0.916 ns)
   * - T6
     - The top's supply pins were not the six taps
     - Each rail's block pin also held its 28 TopMetal2 strap ends on the
       west and east edges, and the Metal1 rail ends, 410 shapes beside the
       six taps. Sign-off feeds a net over its pins on their highest layer,
       so the top's drop was analysed from 62 TopMetal2 feed points, and
       the strap ends carried 59.2 of VDD's 83.5 mA (run r26).
     - medium
     - The grid's own edge pins are removed once the taps are made, so the
       taps are each rail's only pins in the database and in the abstract,
       and the hand-off check of the abstract requires exactly six
       TopMetal2 taps a rail (it fails on r26's database). On r26's routed
       top fed at the taps alone the drop is 5.26 mV on VDD and 4.99 mV on
       VSS, within the top's 12 mV.
     - r26's databases with the taps alone (sign-off's power and drop);
       run r37, the release run of 1.2: six taps a rail in the database and
       the abstract, the drop fed there with the slices' current, 6.08 mV
       on VDD and 5.59 mV on VSS, 6.675 mV with the slice's at 1.25 times
       the power against 24 mV
   * - T7
     - The top's IR ECO moved no cell and cleared no hot spot
     - Rounds 1.0 and 1.1 left the top's worst places unchanged (1.78 mV on
       VDD, 1.65 mV on VSS). Fed at the six taps, the worst places lie in
       the top column between derandomizer bank 0 and algorithm lane 1,
       where no TopMetal1 strap joins the TopMetal2 straps across the
       SRAMs' halos, so the north-south current detours to the column's
       sides.
     - medium
     - The ECO stretches each TopMetal1 strap of the rail that stops up to
       60 um short of the next TopMetal2 strap, within 600 um in x of a hot
       spot found by query from sign-off's drop map, and keeps the straps
       over hot spots. On r26's top at six taps the worst places fall from
       5.264 to 3.118 mV on VDD and from 4.993 to 2.971 mV on VSS, and the
       lowest hold slack from 38 to 21 ps. On the 1.2 top the ECO moves no
       clock buffer: in run r36, moving the column's buffers out of the hot
       spots moved registers' clocks against the SRAMs' early clocks and
       cost 0.076 ns of setup or 0.097 ns of hold.
     - r26's databases with the taps alone; runs r36 and r37: 6.08 to
       4.29 mV on VDD (-29%) and 5.59 to 3.45 mV on VSS (-38%) at the
       same places, frozen unchanged but for the new straps, setup and
       hold unchanged
   * - M1
     - The routed rounds' repairs could read nets without their extraction
     - Release 1.3's pending row held that the 44 and 11 stale-guide nets
       of the top's rounds lost their extraction; in run r44 ten clock
       nets did, and the slice's setup repair read no violation.
     - medium
     - Each repair step of a hold or setup round counts the drivers that
       had parasitics at the round's start and have none now, and stops on
       one; new and changed nets are listed apart. The round reads its
       extraction again when the routing of stale-guide nets cost any.
     - On run r41's first top round the count finds none lost (the 44 are
       the round's own new and changed nets). In run r50 that routing left
       12,809 and 12,902 slice nets without extraction, and none after the
       extraction was read again (run r56: 17,556 and 17,649, then none).
       ``make eco-extraction-refuses`` stops on a rebuilt net. Open until a
       round loses none.
   * - M2
     - A column clock buffer over its fan-out
     - ``clkbuf_1_0_0_clk_core_column`` drove eight loads over 1,278 um
       at the tree stage of r41, and the routed round's antenna diode made
       nine.
     - low
     - A tree node spread over 800 um keeps one load free, and the split
       pass runs again after the leaves, SRAM branches and delay lines.
     - Run r49 and r50, tree stage: the node split into two of four. Run
       r56's routed report lists ``clkbuf_1_0__f_clk_core_column`` with
       nine loads. Open.
   * - M3
     - No spare cells
     - A late functional fix could not be made in the metal layers alone.
     - medium
     - Clusters from a greedy cover at global placement (specification
       section 9.5), every flip-flop outside the pin channels within
       150 um of one and within 300 um of a full one, in two tiers so that
       the slice places under 52%, dont_touch, ties apart, scan flip-flops
       on the tree and off the chains.
     - Run r50's slice: 35 clusters, 342 spares (2.11%), worst 146.2 um
       placed, placed utilization 51.97%, sign-off passed with
       ``--release``. Run r50's top column: 31 clusters, 288 spares
       (1.86%), worst 145.6 um placed and 147.7 um routed (r49: 151.5 um
       routed, on r49's slice). At the top the spare flip-flops stand
       among the tree builder's sinks, which left r50's column late of
       the slices (M5). Run r56's top: 29 clusters, 2 flip-flops over
       150 um (worst 339.6 um) on the column's north edge, where the spare
       stage found no legal site. Open.
   * - M4
     - No metal-only change path
     - The release after this one is to be a change in metal alone.
     - medium
     - ``make slice-metal-eco`` and ``top-metal-eco``: patched RTL
       resynthesized, cones mapped onto the spares' masters, base-layer
       digest checked, cells placed apart, changed nets routed, antennas
       on spare diodes, a sign-off configuration with ``[frozen]``
       base layers, pins and outline and ``equiv`` against the patch.
     - Run r49's slice rehearsal: ``frozen``, ``equiv``, ``drc``, ``lvs``
       and ``antenna`` passed, 0 cells added or moved, Metal1 to Metal4
       and Via1 to Via3 changed. Its top rehearsal: ``frozen``, ``equiv``,
       ``lvs`` passed, ``slack`` failed by 0.144 ns on the slice's
       rehearsed ``bist_done``. In run r50 both rehearsals passed every
       check but ``record`` (and the top's ``levels``, which reads the
       slice's verdict). The router moved 2 to 53 other nets
       (``signoff/pending``, ``metal_eco_neighbours``). Run r56: both
       rehearsals SIGNOFF PASS with ``--record``, the top's at +0.026 ns of
       setup. Open until a release run.
   * - M5
     - Figures kept
     - Every target of release 1.3 is to hold with the spares in.
     - medium
     - The release run re-measures them.
     - Run r50: slice ``func`` setup +0.640 ns, hold +0.019 ns,
       20.92 mW, ``clk_core`` spread 0.254 ns; top setup +0.495 ns, hold
       +0.027 ns; all six configurations SIGNOFF PASS with ``--record``
       on its build. The top's T5 clock report on r50's last routed round
       misses two figures: ``clk_core`` spreads 0.632 ns (release 1.3:
       0.463) and ``clk_bx`` 0.431 ns against 0.35 (release 1.3: 0.296).
       The causes are the spare flip-flops among the tree builder's sinks
       and leaves moved onto a clock gate. Development runs r51 to r55
       (``runs/r51_top_clock_spares.rst``) cured those and showed the
       column's routed place against the slices moving by up to 0.3 ns.
       The main line keeps leaves off clock gates since run r55:
       ``clk_core`` 0.497 ns, ``clk_bx`` 0.368 ns, top sign-off passed
       with setup +0.448 ns, but its IR ECO database read +0.384 ns
       against +0.40. Run r56, with the BIST start, the ``clk_axi`` port
       skew, the power window and a setup margin of 0.50 ns
       (``runs/r56_main_line.rst``): all six configurations SIGNOFF PASS,
       ``clk_core`` 0.334 ns (met), ``clk_bx`` 0.507 ns, ``clk_bx`` SRAM
       pins -0.167 ns, top setup +0.238 ns routed and +0.234 ns after the
       IR ECO. Open (``top_clock_bx_spread``, ``top_eco_setup``,
       ``top_spare_distance``); no release run yet.
   * - M6
     - The README held every release's tables
     - A chip team receiving the block needs the signed-off release alone.
     - low
     - Earlier releases' tables move to the Monywa-TRB release history.
     - Commit 30b690c
   * - N1
     - The metal-only change would start from the wrong database
     - The hand-off of each level is its IR ECO database; a change made on
       the routed one would pass its own checks and differ from the masks.
     - high
     - The stage starts from the IR ECO databases, with ``[frozen] start``
       on them, and refuses one whose base-layer digest differs from the
       one recorded at the release.
     - Run r49: the digest check accepted the hand-off database and
       refused a copy with one fill cell moved
       (``make base-digest-refuses``); the slice rehearsal's ``frozen``
       passed against the IR ECO database.
   * - N2
     - The unextracted-net count would fail the fixed flow too
     - Every round creates nets that its extraction lacks, so a rule on
       any net without parasitics fires in every round.
     - medium
     - The count fails on nets that had extraction at the round's start
       and lost it, and lists new and changed nets apart.
     - Runs r49 and r50: the new (7 to 80) and changed nets are listed and
       the rounds pass; the count stops on a rebuilt net in
       ``make eco-extraction-refuses``.
   * - N3
     - Spare flip-flops as first planned fail the tree, scan and
       constraint checks
     - A flip-flop with its clock tied is unclocked, a non-scan spare
       fails the scan item, and a ``dont_touch`` flip-flop stops the tree
       builder.
     - medium
     - Scan flip-flops clocked from their domain's tree within a leaf's
       fan-out, inputs tied, off the chains, ``dont_touch`` after the tree.
     - Runs r49 and r50: floorplan script (3,675 scan flip-flops, no plain
       one), sign-off ``constrained`` and ``clocks`` passed on both
       levels' sign-off and on both rehearsals; CI's early sign-off on the
       placed slice.
   * - N4
     - The 150 um rule cannot hold at the SRAM pin channels
     - The slice's middle read-data registers sit far from the logic
       column, and the top's bank channels 240 to 400 um from its logic.
     - low
     - The rule covers flip-flops outside the channels; the channel
       registers' distance is recorded; no cluster goes into a channel.
     - Run r50's slice: 128 channel registers, worst 821.7 um; run r49's
       top: 351, worst 412.3 um; no spare in a channel at either level
       (``make spare-distance``).
   * - N5
     - A rehearsal with an inverter pair could not fail where a real change
       would
     - Two inverters in series pass equivalence whatever the ties, the
       cone or a long wire's antenna.
     - medium
     - A small function-changing patch in ``eco/rehearsal`` with a spare
       flip-flop and three gates in one cluster, signed off with ``equiv``
       against the patched netlist; diodes among the spares.
     - Run r49's slice rehearsal: a spare flip-flop and three gates of
       cluster 11 up to 114 um from their places, ``equiv`` passed; its
       top rehearsal failed setup by 0.144 ns on the changed slice output,
       a failure of the kind a real change could meet.
