.. ---------------------------------------------------------------------------
.. integration.rst    Monywa-TRB integration notes for the chip
.. ---------------------------------------------------------------------------

##################################
Monywa-TRB integration notes
##################################

============
1. Sources
============

These notes give what a chip team needs to place, power, clock, constrain
and test the block. Every figure names the run that made it: run r56, the
main line's run after release 1.3, for the top level ``trb_top`` and for
the slice ``trb_slice``, on the databases that each level's IR ECO wrote,
unless a section names another run. Run r56 is not a release (Monywa-TRB
README, targets and results). The main line's layout has changed since
run r56 (antenna diodes at the SRAMs, the top's TopMetal2 pairs 5 um
apart, the top's placement beside the slices), and run r62 measures it:
the supply taps of section 3.1 are run r62's, and the other figures here
have not been read again on run r62's databases. A figure that follows from the
constraints or the RTL names that source instead. The function, ports and
registers are given in the Monywa-TRB specification and the Monywa-TRB
interface, and this document does not repeat them.

``make handoff`` writes the views below from the IR ECO databases of both
levels into the hand-off folder, with a ``summary.txt`` that lists the pins,
the views with their sizes and the checks. The views are rebuilt from
whatever databases the IR ECO of each level last wrote, so the figures here
can be refreshed by running it again.

====================  ==========================================================
View                  Content
====================  ==========================================================
``trb_top.gds``       layout with the slices, the SRAM macros and the standard
                      cells, each cell drawn once
``trb_top.lef``       abstract: signal pins, supply pins with the TopMetal2
                      taps, obstructions
``trb_top.v``         netlist without fill cells. It keeps the antenna diodes,
                      whose pins the extraction names.
``trb_top_C.spef``    extraction of the top with the kit's rules for C =
                      ``slow``, ``typ`` and ``fast``, at the capacitance
                      sign-off reads there (1.12, 1 and 0.88 times nominal)
``trb_slice.v``,      the same views of the slice, for flat timing
``trb_slice_C.spef``
``trb_top.MODE.sdc``  constraints of ``func``, ``shift`` and ``mbist``, resolved
                      on the routed block so that each file stands alone
``trb_top_C.lib``     timing model for C = ``slow``, ``typ`` and ``fast``
``activity/``         switching activity of the power-virus run and its window
``ir_maps/``          static drop maps of the power sign-off runs
====================  ==========================================================

The slices inside ``trb_top.v`` and ``trb_top_C.spef`` are instances of
``trb_slice``. For flat timing, read ``trb_slice.v`` with the top's netlist
and the corner's ``trb_slice_C.spef`` under each of ``u_slice0`` to
``u_slice3``.

=====================
2. Outline and pins
=====================

2.1 Outline
-----------

The die of run r56 is 6,144.00 x 1,334.34 um with its origin at the
south-west corner (6,147.84 um wide up to release 1.1: the rebuilt slices
are narrower). The drawn layout reaches 0.24 um beyond the die on the
west and east sides (well and implant of the edge fill cells) and 0.63 um
beyond it on the north and south sides (TopMetal1 via landings of the
grid). The placement grid of the chip must leave that margin and the
kit's spacing to it.

2.2 Signal pins
---------------

All 842 signal pins sit on three edges, as counted in run r56's database
below. The pins are 0.2 um wide and reach 1 um into the block. No signal
pin is on the east edge.

=====  ======  ====  ======================  ==========  ======================================
Edge   Layer   Pins  Span along the edge     Pitch (um)  Ports
=====  ======  ====  ======================  ==========  ======================================
north  Metal2  576   x 538.08 to 5,384.64    3.84 min    ``bx_algo``, ``bx_obj``
south  Metal2   67   x 835.68 to 977.76      1.92 min    ``ro_data``, ``ro_last``,
                                                         ``ro_ready``, ``ro_valid``
west   Metal3  199   y 43.26 to 1,299.06     6.30 min    clocks, resets, ``trg_*``,
                                                         ``axi_*``, ``scan_*``, ``test_mode``
=====  ======  ====  ======================  ==========  ======================================

The north edge carries the algorithm bits over the top column and each
slice's object bits over that slice, as the table below gives. Each bus
runs in bit order from west to east. The object bits step 3.84 um or
4.32 um, the algorithm bits 4.32 um or 4.80 um.

===================  ======================  ====================
Bits                 x (um)                  Over
===================  ======================  ====================
``bx_algo[63:0]``    538.08 to 833.28        top column
``bx_obj[127:0]``    1,005.60 to 1,518.24    slice 0
``bx_obj[255:128]``  2,294.40 to 2,807.04    slice 1
``bx_obj[383:256]``  3,583.20 to 4,095.84    slice 2
``bx_obj[511:384]``  4,872.00 to 5,384.64    slice 3
===================  ======================  ====================

On the west edge the pins follow the order below from south to north, at a
pitch of 6.30 um with 20 steps of 6.72 um, each bus in bit order. The south edge holds ``ro_data``
from x = 835.68 um upward, then ``ro_last``, ``ro_ready`` and ``ro_valid``
at x = 977.28, 979.20 and 981.60 um.

=====================  =======================================================
y (um)                 Ports
=====================  =======================================================
43.26 to 258.72        ``scan_out[0]`` to ``scan_out[34]``
265.02 to 480.90       ``scan_in[0]`` to ``scan_in[34]``
487.20, 493.50         ``test_mode``, ``scan_en``
499.80 to 1,165.92     AXI4-Lite ports, in the order of their names
1,172.22 to 1,185.24   ``rst_axi_n``, ``rst_bx_n``, ``rst_core_n``
1,191.54 to 1,204.14   ``clk_axi``, ``clk_bx``, ``clk_core``
1,210.44 to 1,299.06   ``trg_accept``, ``trg_busy``, ``trg_bx``, ``trg_warning``
=====================  =======================================================

2.3 Pin capacitance
-------------------

Most inputs present a few femtofarads (the timing model's median pin
capacitance is 2.8 fF at the slow corner of run r56, and each clock port
43 fF, the first trunk inverter). A few ports drive a long wire from the
west edge before their first buffer, and the model gives them the wire's
capacitance. The largest in run r56's slow model are listed below.

====================================================================  ================
Ports                                                                 Capacitance (pF)
====================================================================  ================
``scan_in[8]``, ``scan_in[10]``                                       0.254 to 0.255
``scan_in[9]``, ``scan_in[13]``, ``scan_in[11]``, ``scan_in[7]``      0.187 to 0.217
``scan_in[12]``                                                       0.155
``test_mode``, ``scan_in[25]``, ``scan_in[26]``                       0.052 to 0.088
====================================================================  ================

=========
3. Supply
=========

3.1 Taps
--------

The block has one supply, VDD at 1.2 V, and ground VSS. Each rail enters
at six TopMetal2 taps, three on the north side and three on the south side,
over the top column and over the channels between slices 0 and 1 and
between slices 2 and 3 (Monywa-TRB specification, section 9.3). The taps of
run r62 are given below. Each lies on the rail's outermost TopMetal2 strap,
right above a TopMetal1 strap of the same rail, and each is 8 um high.
The middle and east taps lie 3.84 um further west than in release 1.1,
with the narrower die. The VDD taps lie 1 um further from the VSS taps
than in run r56, since the straps of a pair are 5 um apart (rule TM2.bR).

====  =====  ======================  ==============  ==========
Rail  Side   x (um)                  y (um)          Width (um)
====  =====  ======================  ==============  ==========
VDD   north  479.60 to 483.60        1,319 to 1,327  4
VDD   north  2,259.68 to 2,273.68    1,319 to 1,327  14
VDD   north  4,837.28 to 4,851.28    1,319 to 1,327  14
VDD   south  479.60 to 483.60        15 to 23        4
VDD   south  2,259.68 to 2,273.68    15 to 23        14
VDD   south  4,837.28 to 4,851.28    15 to 23        14
VSS   north  471.60 to 475.60        1,306 to 1,314  4
VSS   north  2,241.68 to 2,255.68    1,306 to 1,314  14
VSS   north  4,819.28 to 4,833.28    1,306 to 1,314  14
VSS   south  471.60 to 475.60        2 to 10         4
VSS   south  2,241.68 to 2,255.68    2 to 10         14
VSS   south  4,819.28 to 4,833.28    2 to 10         14
====  =====  ======================  ==============  ==========

The taps are each rail's only pins, in the database and in the abstract.
The TopMetal2 straps and the Metal1 cell rails still run to the west and
east edges as wires, but carry no pin; up to release 1.1 they did (28 strap
ends and 177 rail ends a side), and the drop analysis fed the rails there
too. ``make handoff`` fails when an abstract's rail has another pin than its
six TopMetal2 taps.

The TopMetal2 straps run east to west over the whole block. On the north
side the VDD strap lies outside the VSS strap, and on the south side the
VSS strap lies outside the VDD strap. TopMetal2 is the kit's top metal, so a
chip strap reaching the block from the north meets the VDD taps first and
reaches the north VSS taps only along the VSS strap from the west or east
edge, and the same holds for the south VDD taps.

3.2 Current
-----------

The power sign-off of run r56 gives 110.41 mW at the typical corner over
the power-virus window of the workload run, with each slice at the
21.13 mW of its own run's window. That is 92.0 mA through each rail, and
115.0 mA at 1.25 times the power, the margin the drop limit is set at
(Monywa-TRB specification, section 7.4). The BIST run draws 83.56 mW
(69.6 mA) on the routed top before its IR ECO, with each slice at the
16.69 mW of its own BIST run.

Fed at its six taps alone, the routed top drops 0.480% (5.76 mV) on VDD,
at ``clkload219`` (x = 21, y = 775 um) on the column's west edge, and
0.448% (5.38 mV) on VSS, at ``clkbuf_1_0_0_u_event_side.u_builder.beat_clk``
(x = 302, y = 522 um), about 550 um in a straight line from the nearest
tap. The IR ECO joins the column's TopMetal1 strap ends to the rail's next
TopMetal2 strap and adds straps over the hot spots. It moves no cell.
After it the worst drop is 0.341% (4.09 mV) on VDD, at
``u_axi_regs.rule_count[29]`` (x = 6, y = 775 um), and 0.286% (3.43 mV) on
VSS, at slice 3. The currents that leave each tap of the hand-off
database, after the ECO (``make tap-currents``), are given below.

====  =====  ======  ========  ========
Rail  Side   x 482   x 2,267   x 4,844
====  =====  ======  ========  ========
VDD   north  13.27   15.10     16.34
VDD   south  14.35   15.91     17.03
VSS   north  14.33   14.24     15.71
VSS   south  15.18   15.58     16.97
====  =====  ======  ========  ========

Currents are in mA, by tap position (x in um, rounded), and add up to the
rail's 92.01 mA. Before the ECO the column's taps carried 6.25 to
7.99 mA and the others 18.55 to 20.76 mA, so the ECO's links let the
column draw from its own taps.

3.3 What the chip grid provides
-------------------------------

The chip's grid brings VDD and VSS to the block on TopMetal2. The block's
drop limit of 24 mV per rail at 1.25 times the power-virus power is spent
inside the block, measured from its pins: 15 mV in the top and 9 mV in a
slice (Monywa-TRB specification, section 7.4). The chip's own drop up to the
pins is outside that limit and must be budgeted by the chip. Fed at the six
taps alone, the top's and a slice's own drop add up to 7.154 mV at 1.25
times the power at slice 0 (VDD) in run r56, and 4.889 mV at slice 3
(VDD) after the IR ECO, against 24 mV. The chip's straps must not cross the block on any layer
(section 9).

==========
4. Clocks
==========

4.1 Clocks and their relations
------------------------------

The block has the three clock ports below, each timed from its port with a
propagated tree inside the block (Monywa-TRB specification, section 4.1).

=============  ===========  =============  =========================================
Port           Period (ns)  Setup margin   Relation
=============  ===========  =============  =========================================
``clk_core``   8.695        0.261 ns (3%)  reference of ``clk_axi``
``clk_axi``    17.39        0.522 ns (3%)  ``clk_core`` divided by two, every rising
                                           edge aligned with a rising edge of
                                           ``clk_core``
``clk_bx``     24.95        0.749 ns (3%)  asynchronous to the other two
=============  ===========  =============  =========================================

The constraints create ``clk_axi`` on its port as a generated clock of the
``clk_core`` port, so every path between the two is timed as synchronous.
The chip's clock generator must keep that phase at the block's ports, because
the block has no synchronizer between the two. The ``clk_axi`` port may
arrive at most 0.10 ns early or late of the ``clk_core`` port, at every
corner. None of the paths between the two clocks is in the timing model, so
the block's own constraints of ``func`` and ``mbist`` hold them to that
skew. It is added to the uncertainty between the two clocks, which is
0.622 ns into ``clk_axi`` and 0.361 ns into ``clk_core`` for setup and
0.150 ns for hold. Paths between ``clk_bx`` and the other two end in synchronizers or in words that a synchronized pointer
qualifies, and the constraints bound them by one ``clk_core`` period with
no hold check. Hold margin is 50 ps within each clock, and the derates are
5% early and late.

4.2 Insertion delay
-------------------

The top's clock report on run r56's last routed round, with its
extraction at sign-off's capacitance, gives the mean clock arrival at the
top's own registers, from the port, in the table below (Monywa-TRB design
review, row T5, and Monywa-TRB specification, section 9.4). The typical
corner was not measured.

=============  ==========  ==========
Clock          slow (ns)   fast (ns)
=============  ==========  ==========
``clk_core``   2.480       1.157
``clk_axi``    2.516       1.209
``clk_bx``     2.519       1.242
=============  ==========  ==========

Release 1.3 (run r41) read 2.507, 2.500 and 2.389 ns at slow. ``clk_core``
reaches the farthest slice clock pin 1.283 ns after the port at slow. The timing model gives the
earliest and latest arrival at the registers, slices included, as the
clock-tree arcs of each clock pin, without derates and at a clock with no
slew (run r56, rising edge).

=============  =====================  =====================
Clock          slow, min to max (ns)  fast, min to max (ns)
=============  =====================  =====================
``clk_core``   1.901 to 2.543         0.928 to 1.291
``clk_axi``    2.426 to 2.493         1.173 to 1.208
``clk_bx``     1.700 to 2.645         0.902 to 1.348
=============  =====================  =====================

Over every register, the slices' included, ``clk_core`` spreads 0.334 ns
at slow and 0.230 ns at fast, ``clk_bx`` 0.507 and 0.224 ns and
``clk_axi`` 0.067 and 0.035 ns (run r56). ``clk_bx`` exceeds the 0.35 ns of
the design review at slow (row T5), because the top's column arrives late
of the slices, and it stays an open item.

===================
5. Port constraints
===================

5.1 Budgets
-----------

Each port is timed against its clock with the external share of the period
given below (Monywa-TRB specification, section 4.3). The delay is placed
at the mean clock arrival of the block's registers, so the block's
insertion delay is inside the budget's reference. The minimum delay is 0
on every port.

======================================  ============  ===============  ==========
Ports                                   Clock         ``func`` and     ``shift``
                                                      ``mbist`` (ns)   (ns)
======================================  ============  ===============  ==========
``bx_obj``, ``bx_algo`` (in)            ``clk_bx``    8.7              12.0
``trg_accept``, ``trg_bx`` (in)         ``clk_bx``    13.7             12.0
``trg_busy``, ``trg_warning`` (out)     ``clk_bx``    13.7             12.0
``axi_*`` (in and out)                  ``clk_axi``   8.7              12.0
``ro_ready`` (in)                       ``clk_core``  3.5              12.0
``ro_data``, ``ro_valid``, ``ro_last``  ``clk_core``  3.5              12.0
``scan_*`` of ``clk_core`` chains       ``clk_core``  2.61             12.0
``scan_*`` of ``clk_bx`` chains         ``clk_bx``    7.485            12.0
``scan_*`` of the ``clk_axi`` chain     ``clk_axi``   5.217            12.0
======================================  ============  ===============  ==========

The scan ports carry 30% of their chain clock's period outside ``shift``,
and every port 30% of the 40 ns period in ``shift``. The ``clk_bx`` chains
are ports 6, 13, 20, 27 and 33, and the ``clk_axi`` chain is port 34, as
the constraints assign them. The reset ports carry no budget: they are
asynchronous and reach only the first stages of synchronizers, within one
``clk_core`` period.

5.2 Drivers and loads
---------------------

The constraints drive every input, the clock ports included, with
``sg13g2_buf_4`` and load every output with 10 fF, except ``trg_busy`` and
``trg_warning``, which cross the chip and are loaded with 30 fF. The chip
must not drive an input with less, nor load an output with more, without
timing the block again. Every output comes from a flip-flop. The input
``ro_ready`` drives, through its port buffer, the enable of the clock gate
that loads the readout's data register and the enables of ``ro_last``,
``ro_valid``, the read index and the level counter, ten loads (Monywa-TRB
specification, section 4.3).

5.3 Modes
---------

The three modes differ in their clocks and case analysis, as given below,
and in the budgets of section 5.1.

=========  ========================================  ==============================
Mode       Clocks                                    Case analysis
=========  ========================================  ==============================
``func``   periods of section 4.1                    ``test_mode`` = 0, ``scan_en`` = 0
``mbist``  periods of section 4.1                    ``test_mode`` = 0, ``scan_en`` = 0
``shift``  all three at 40 ns, setup margin 1.2 ns   ``test_mode`` = 1, ``scan_en`` = 1
=========  ========================================  ==============================

=========
6. Resets
=========

Each domain has its own active-low reset port, asynchronous at the port.
Each port enters two-stage synchronizers without an asynchronous clear in its
own domain and in the far side of every crossing it touches, and every
register behind them is reset synchronously (Monywa-TRB specification,
section 6.1). Every reset port must be held low for at least 100 ns, alone or
with the others (section 6.3). All three clocks must run at their rated
periods while any reset port is low, because a domain whose clock is stopped
never sees the reset. The effect of each port is summarized below from the
Monywa-TRB specification, section 6.2, and the Monywa-TRB interface,
section 6, which gives the edges after which each output follows a port.

================  ============================================================
Reset             Clears
================  ============================================================
``rst_bx_n``      crossing counter, fill counter, rule history, event number
                  and the accept FIFO's write side. The FIFO's read side
                  clears in ``clk_core``, reads in flight are aborted and
                  their events complete with ``DATA_LOST``. ``RUN_EN`` and the
                  configuration keep their values.
``rst_core_n``    every ``clk_core`` register: readers, staging, formatter,
                  chain, builder, derandomizer, counters, ``CTRL`` (so
                  ``RUN_EN`` = 0) and the BIST engines. Held events are lost.
``rst_axi_n``     the AXI slave and the AXI-side registers (``WINDOW``,
                  ``LATENCY`` and the three levels) to their defaults
================  ============================================================

``trg_busy`` rises at the third ``clk_bx`` edge after any reset port falls.
With ``RUN_EN`` at 1 it falls within six crossings after the last port rises,
and after a core reset only once software has set ``RUN_EN`` again. An accept
sampled before ``trg_busy`` has risen is numbered and then dropped with the
queued accepts after ``rst_bx_n`` falls, and lost as the specification gives
after ``rst_core_n`` falls.

==========
7. Test
==========

7.1 Scan
--------

Every flip-flop of the block is on a scan chain, with one clock per chain.
``test_mode`` = 1 puts the clock gates' test enables on, and ``scan_en`` = 1
selects the scan inputs; both are 0 in ``func`` and ``mbist``. The chains
below are those of run r56, as the flow stitched them after global
placement. In the top's netlist ``scan_in[7s + k]`` reaches chain k of
slice s, so ports 0 to 27 belong to the slices and ports 28 to 34 to the
top's own logic.

=================  ==========  ================  =======================
Ports              Clock       Flip-flops        Chains
=================  ==========  ================  =======================
7s to 7s + 5       clk_core    588, last 587     6 in each slice
7s + 6             clk_bx      129               1 in each slice
28 to 32           clk_core    501, 501, then    5
                               500
33                 clk_bx      437               1
34                 clk_axi     122               1
=================  ==========  ================  =======================

That is 3,656 flip-flops a slice and 3,061 at the top, 17,685 in all. The
longest chain takes 588 shift cycles, 23.5 us at the 40 ns of ``shift``.
No chain changes clock, so no lock-up latch is needed. ``make
top-scan-sim`` shifts a pattern through the top's chains with each slice
as one stage, and ``make slice-scan-sim`` through the slice's own chains.

7.2 Memory BIST
---------------

The 20 SRAM macros are tested over AXI4-Lite with March C-, each engine one
macro at a time (Monywa-TRB specification, section 8). Software runs the
test as follows, with the registers of the Monywa-TRB interface, section 4.

#. Write ``CTRL`` = 0 to clear ``RUN_EN``. A start is taken only once the
   data path is empty. ``OCCUPANCY`` reading 0 shows the derandomizer
   empty, and a start made too early is rejected (step 3).
#. Write ``CTRL`` = 0x2, setting ``BIST_START`` with ``RUN_EN`` = 0. A write
   with both bits set is rejected.
#. Poll ``CTRL[1]`` until it reads 0. If ``STATUS[5]`` is then 1, the start
   was rejected and the data path was not empty.
#. Poll ``STATUS[3]`` (done). ``STATUS[2]`` is 1 while the run is running,
   and ``trg_busy`` stays 1 throughout.
#. Read ``STATUS[4]`` (any fail) and ``BIST_FAIL``: bit 4s + m for macro m
   of slice s, bits 17:16 for the algorithm macros and 19:18 for the
   derandomizer banks.
#. Write ``CTRL`` = 1 to let accepts in again.

The test takes 20,496 core cycles plus the ``clk_bx`` handshake (derived
in the specification). In the bench's BIST run of run r56's sign-off it
lasted from 45,167.2 ns to 224,006 ns, 178.8 us. It runs in mode
``mbist`` at the clocks of ``func``, and draws 83.56 mW at the typical
corner (run r56, on the top before its IR ECO), below the power virus's
110.41 mW.

=================
8. Timing model
=================

8.1 Corners
-----------

Each model is written from the flat block, the top and slice netlists with
their extractions, in a session that loads only its corner's Liberty. Each
reads its corner's extraction at the capacitance that sign-off reads there:
1.12 times the nominal at slow, 0.88 times it at fast, the nominal at
typical.

==================  ==========================  =========================
Model               Cells                       SRAM macros
==================  ==========================  =========================
``trb_top_slow``    slow, 1.08 V, 125 C         slow, 1.08 V, 125 C
``trb_top_typ``     typical, 1.20 V, 25 C       typical, 1.20 V, 25 C
``trb_top_fast``    fast, 1.32 V, -40 C         fast, 1.32 V, -55 C
==================  ==========================  =========================

Each input check is a table over the input transition (0 to 4 ns) and the
clock transition (0 to 1.2 ns), measured with the 5% derates in place. Each
clock-to-output arc is a table over the clock transition and the load. The
model holds no clock uncertainty, no source latency and no driving cell,
which the chip adds.

8.2 Agreement with flat timing
------------------------------

``make handoff`` times every port both ways, with the model alone and flat
with both levels' netlists and extractions, under the same port constraints,
and fails when a group of ports differs by more than 50 ps in worst setup or
hold slack. For run r56's IR ECO databases, in ``func`` and ``mbist`` at the
slow and fast corners, every group agrees within 9 ps (the setup of the
trigger outputs at slow; every group within 2 ps at fast). Single ports
differ by more than 50 ps in 10 port checks at slow in each mode and none
at fast, the worst at ``scan_in[8]``, a port with the largest wire
capacitance of section 2.3: the model sees its data 71 ps worse in setup
and 66 ps better in hold at slow. The comparison's slacks are not
sign-off's. The model has no registers whose mean clock arrival a port
budget could follow, so both views take the port delays from the clock
edge, as a chip's constraints written at its own clock pins would, and each
register's insertion delay lands in the slack. An output's setup slack
there is therefore about the insertion delay short (the scan outputs read
-1.514 ns flat and -1.506 ns in the model at slow on run r56), while the
block's sign-off of run r56, with its budgets at the mean arrival, meets
every output's setup at slow on the same database, by 1.110 ns at the
worst output ``scan_out[18]``. What the comparison judges is the
difference between the views. A model written from the placed database of
run r17 failed the comparison in 17 of the 18 judged groups at slow and in
all 18 at fast.

Run r56's sign-off meets hold by 65 ps at the fast corner, on a scan path
between two algorithm-buffer registers (``bx_data_q[57]`` to the scan
input of ``bx_data_q[58]``), before and after the IR ECO.

8.3 What the model leaves out
-----------------------------

* ``shift``: the model is written in ``func``, where ``scan_en`` = 0, so the
  scan paths of ``shift`` and the arcs of ``test_mode`` and ``scan_en`` are
  not in it. Time ``shift`` flat with ``trb_top.shift.sdc``.
* The reset ports: flat, they reach the synchronizers under a maximum delay
  of one ``clk_core`` period. The model keeps the setup arcs that the model
  writer gave them, without derates and without hold, and the comparison
  does not judge them.
* Register-to-register paths inside the block and the crossings between
  ``clk_bx`` and the other clocks, which the block's own sign-off covers.
* Power and leakage.

==============================
9. Keep-outs and obstructions
==============================

The abstract obstructs every routing layer, Metal1 to TopMetal2, over the
whole outline, so the chip routes nothing over the block and reaches it
only at its pins. The top routes signals up to TopMetal1 and uses TopMetal2
for its grid alone. The drawn layout extends beyond the die as section 2.1
gives.

================
10. Spare cells
================

Both levels carry spare cells for a late functional fix in the metal and via
layers alone. Specification section 9.5 gives the plan and its reasons. The
spares are named ``spare_<cluster>_<index>_<cell>``, their tie cells
``spare_<cluster>_tie<n>``, and ``make cell-classes`` counts them as the class
``spares``. Every cluster holds ``inv_1``, ``nand2_1``, ``nor2_1``,
``a21oi_1``, ``o21ai_1``, ``buf_2`` and ``antennanp``. A full cluster also
holds ``nand3_1``, ``nor3_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_8``
and one ``sdfrbpq_1`` for each clock domain among the flip-flops nearest it.

A spare is free while every input hangs on a tie cell of its cluster and no
output has a net. A spare flip-flop is clocked from its domain's tree, with
its D, SCD and SCE pins tied low and RESET_B tied high, and it is on no scan
chain. Every spare is ``dont_touch`` in the databases, so a tool that repairs
or resizes around them leaves them alone. The table below gives the figures
of the release run's hand-off databases.

===================================  =====================  ==========================
Figure                               Slice (run r56)        Top column (run r56)
===================================  =====================  ==========================
Clusters, of them full               35, 13                 29, 11
Spare cells, ties apart              342 (2.11% placed)     286 (1.84% placed)
Ties of the spares                   157                    131
Worst flip-flop to a cluster         146.2 um placed,       339.6 um placed and
                                     147.8 um routed        routed (2 over 150 um)
Worst flip-flop to a full cluster    275.8 um placed,       339.6 um placed and
                                     277.1 um routed        routed (1 over 300 um)
Worst pin-channel register           821.7 um (exempt)      421.7 um (exempt)
Placed utilization, spares included  52.0% (51.97%)         not measured
===================================  =====================  ==========================

The top misses the 150 um rule at two registers on the column's north
edge, ``u_event_side.u_algo_buffer.bx_data_q[2]`` the worst, where the
spare stage found no legal site nearer (run r56). The slice's figures are
also run r50's, whose slice run r56 builds unchanged.

``make spare-maps`` draws each level's clusters on its hand-off database
(``scripts/spare_map.tcl``): red squares are full clusters, green ones
the basic mix, each with its number (the ``<cluster>`` of the names) and
the outline of its 150 um reach; blue dots are the flip-flops that the
spares serve, orange ones the pin-channel registers, and the grey boxes
the macros, with the pin channels in yellow. The pictures are run r56's.

.. image:: spares_slice.png
   :width: 560
   :alt: Spare clusters of the slice (run r56)

.. image:: spares_top.png
   :width: 560
   :alt: Spare clusters of the top column (run r56)

In the slice the spares' leakage is 62 nW of the slice's 7.1 uW and their
clocks about 0.13 mW at the typical corner with default activity (a timing
session on run r50's routed slice, not a sign-off figure), against the
slice's 20.92 mW over the whole sign-off workload (21.13 mW over its
power-virus window in run r56). The worst VDD drop at a spare is 0.309 mV,
against 0.804 mV over the whole slice (sign-off of run r50, over the whole
workload run; not read again on run r56).

=========================
11. Metal-only changes
=========================

A late change is made on a level's IR ECO database, the hand-off, never on
the routed one: the slice's IR ECO moved clock buffers and the top's added
straps, and both are in the masks. A change lives in a folder of ``eco/``
with, for each level it touches, a patch of the RTL (``<design>.patch``) and
its points (``<design>.points``), one line for each register whose next
state changes or that is new (``register NAME``) and for each output port
whose logic changes (``port NAME``). ``make slice-metal-eco
METAL_ECO=eco/NAME`` and ``make top-metal-eco METAL_ECO=eco/NAME`` then
run these steps:

#. Every patch of the folder is applied to a copy of the RTL, which is
   synthesized as the level's own.
#. The points' fan-in cones are cut at registers and ports and mapped again
   onto the spares' masters alone (``scripts/eco_cones.py``).
#. The start database's base layers (cells, masters, places, orientations,
   fill included, and the outline) are hashed and compared with the digest
   recorded at the release in ``eco/base_layers``. A rebuilt database that
   differs is refused.
#. The cones are wired on the free spares of one cluster within 150 um of
   every register and port buffer that they reach (``METAL_ECO_AIM=near``
   takes the closest cluster, ``far`` the farthest within reach). A new
   register takes the cluster's spare flip-flop of its clock domain. The
   spares' tie wires are cut, and the changed registers' D pins and the
   changed ports' buffers move to the new cones. No cell is added, moved
   or resized.
#. Only the changed nets are routed again. A net that breaks the antenna
   rule takes a free spare diode of the cluster and is routed again. The
   stage reports the nets that the router moved besides them.
#. The database, GDS and extraction of the variant ``eco_<NAME>`` are
   written, and for the slice its views, from which the top's change and
   sign-off read it.

The change is signed off by a configuration of its own with the level's
limits, whose ``[frozen]`` table keeps ``base_layers``, ``pins`` and
``outline`` against the IR ECO database, with ``equiv`` against the patched
netlist. The rehearsal configurations ``trb_slice_rehearsal`` and
``trb_top_rehearsal`` are the pattern. The top's configuration reads the
changed slice's views and sign-off for its levels check.

The rehearsals of run r56 used the figures below. They rehearse the flow on
the hand-off databases and are not product changes.

====================================  ==========================  ==========================
Figure                                Slice (run r56)             Top (run r56)
====================================  ==========================  ==========================
Cone after mapping                    ``nand3_1``, ``nor2_1``,    ``nor3_1``, ``nor2_1``,
                                      two ``inv_1``, a spare      two ``inv_1``, a spare
                                      flip-flop                   flip-flop
Clusters                              11 (flip-flop and three     23 (flip-flop and three
                                      gates), 34                  gates), 28
Tie wires cut, nets routed again      8, 14                       8, 13
Other nets moved by the router        2, one a clock net          51, most of them clock nets
Cells added, removed, resized, moved  0, 0, 0, 0                  0, 0, 0, 0
Routing time                          453 s                       238 s
``func`` setup / hold at sign-off     +0.640 / +0.019 ns          +0.026 / +0.065 ns
Sign-off                              SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
                                      (``record`` written)        (``record`` written)
====================================  ==========================  ==========================

Run r49's slice change moved Metal1 to Metal4 and Via1 to Via3 only, and
its Activ, GatPoly, Cont, nSD, pSD and NWell equal the hand-off GDS's
(``make metal-eco-layers-trb_slice``). A change at one level must be timed
at the other: in run r49 the slice's rehearsal met its own port budget and
the top's rehearsal missed setup by 0.144 ns on the path from the changed
``bist_done``; in run r56 the top met it by 0.026 ns only. The router moves nets that the change does
not touch, at the top clock trunks among them; their timing is sign-off's
to judge, and the stage lists them.
