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
and test the block. Every figure names the run that made it: run r41, the
release run of 1.3, for the top level ``trb_top`` and for the slice
``trb_slice``, on the databases that each level's IR ECO wrote, unless a
section names another run. A figure that follows from the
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

The die of run r41 is 6,144.00 x 1,334.34 um with its origin at the
south-west corner (6,147.84 um wide up to release 1.1: the rebuilt slices
are narrower). The drawn layout reaches 0.24 um beyond the die on the
west and east sides (well and implant of the edge fill cells) and 0.63 um
beyond it on the north and south sides (TopMetal1 via landings of the
grid). The placement grid of the chip must leave that margin and the
kit's spacing to it.

2.2 Signal pins
---------------

All 842 signal pins sit on three edges, as counted in run r41's database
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
capacitance is 2.8 fF at the slow corner of run r41, and each clock port
43 fF, the first trunk inverter). A few ports drive a long wire from the
west edge before their first buffer, and the model gives them the wire's
capacitance. The largest in run r41's slow model are listed below; they
are up to 0.13 pF above release 1.2's (run r37), whose routes to the same
buffers were shorter.

====================================================================  ================
Ports                                                                 Capacitance (pF)
====================================================================  ================
``scan_in[19]``, ``trg_bx[11]``, ``scan_in[18]``                      0.219 to 0.250
``trg_bx[3]``, ``scan_in[14]``, ``scan_in[15]``, ``trg_bx[10]``,      0.131 to 0.197
``scan_in[16]``, ``scan_in[20]``
``scan_in[17]``, ``trg_bx[8]``, ``trg_bx[7]``, ``trg_bx[4]``          0.102 to 0.117
``trg_bx[0]``, ``trg_bx[2]``, ``scan_out[27]``                        0.080 to 0.089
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
run r41 are given below. Each lies on the rail's outermost TopMetal2 strap,
right above a TopMetal1 strap of the same rail, and each is 8 um high.
The middle and east taps lie 3.84 um further west than in release 1.1,
with the narrower die.

====  =====  ======================  ==============  ==========
Rail  Side   x (um)                  y (um)          Width (um)
====  =====  ======================  ==============  ==========
VDD   north  479.60 to 483.60        1,318 to 1,326  4
VDD   north  2,259.68 to 2,273.68    1,318 to 1,326  14
VDD   north  4,837.28 to 4,851.28    1,318 to 1,326  14
VDD   south  479.60 to 483.60        14 to 22        4
VDD   south  2,259.68 to 2,273.68    14 to 22        14
VDD   south  4,837.28 to 4,851.28    14 to 22        14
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

The power sign-off of run r41 gives 106.92 mW at the typical corner on the
power-virus run, with each slice at the 20.66 mW of its own run (107.79 mW
in release 1.2, whose top took 0.81 mW more in its clock trees). That is
89.1 mA through each rail, and 111.4 mA at 1.25 times the power, the margin
the drop limit is set at (Monywa-TRB specification, section 7.4). The BIST
run draws 82.53 mW (68.8 mA) on the routed top before its IR ECO, with each
slice at the 16.43 mW of its own BIST run.

Fed at its six taps alone, the routed top drops 0.454% (5.45 mV) on VDD
and 0.451% (5.41 mV) on VSS under sign-off's analysis. The worst places
lie at the column's clock buffers just north of derandomizer bank 0, on
VDD at ``clkbuf_4_1_0_clk_core_column_regs`` (x = 268, y = 518 um) and on
VSS at ``clkload204`` (x = 263, y = 522 um), about 550 um in a straight
line from the nearest tap. The IR ECO joins the column's TopMetal1 strap
ends to the rail's next TopMetal2 strap and adds straps over the hot
spots; it moves no cell. After it the worst drop is 0.310% (3.72 mV) on
VDD, at ``fanout9555`` (x = 504, y = 578 um), and 0.283% (3.40 mV) on
VSS, at the same ``clkload204``. The currents that leave each tap of the
hand-off database, after the ECO (``make tap-currents``), are given below.

====  =====  ======  ========  ========
Rail  Side   x 482   x 2,267   x 4,844
====  =====  ======  ========  ========
VDD   north  11.92   14.85     16.03
VDD   south  13.97   15.65     16.71
VSS   north  13.57   13.86     15.34
VSS   south  14.59   15.19     16.57
====  =====  ======  ========  ========

Currents are in mA, by tap position (x in um, rounded), and add up to the
rail's 89.12 mA. Before the ECO the column's taps carried 6.02 to
7.58 mA and the others 18.04 to 20.13 mA: the ECO's links let the column
draw from its own taps.

3.3 What the chip grid provides
-------------------------------

The chip's grid brings VDD and VSS to the block on TopMetal2. The block's
drop limit of 24 mV per rail at 1.25 times the power-virus power is spent
inside the block, measured from its pins: 15 mV in the top and 9 mV in a
slice (Monywa-TRB specification, section 7.4). The chip's own drop up to the
pins is outside that limit and must be budgeted by the chip. Fed at the six
taps alone, the top's and a slice's own drop add up to 6.640 mV at 1.25
times the power at slice 0 (VDD) in run r41, and 4.739 mV at slice 3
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

The top's clock report on run r41's last routed round, with its
extraction at sign-off's capacitance, gives the mean clock arrival at the
top's own registers, from the port, in the table below. The top's
distribution is that of release 1.3 (Monywa-TRB design review, row T5) and
the slices' trees those of release 1.2 (Monywa-TRB specification,
section 9.4). The typical corner was not measured.

=============  ==========  ==========
Clock          slow (ns)   fast (ns)
=============  ==========  ==========
``clk_core``   2.507       1.191
``clk_axi``    2.500       1.178
``clk_bx``     2.389       1.212
=============  ==========  ==========

Release 1.2 (run r37) read 3.982, 3.747 and 3.334 ns at slow, and release
1.1 (run r24) 4.683, 4.440 and 3.634 ns. ``clk_core`` reaches the farthest
slice clock pin 1.386 ns after the port at slow. The timing model gives the
earliest and latest arrival at the registers, slices included, as the
clock-tree arcs of each clock pin, without derates and at a clock with no
slew (run r41, rising edge).

=============  =====================  =====================
Clock          slow, min to max (ns)  fast, min to max (ns)
=============  =====================  =====================
``clk_core``   1.861 to 2.698         0.931 to 1.414
``clk_axi``    2.403 to 2.439         1.138 to 1.160
``clk_bx``     1.644 to 2.512         0.914 to 1.354
=============  =====================  =====================

Over every register, the slices' included, ``clk_core`` spreads 0.463 ns
at slow and 0.324 ns at fast, ``clk_bx`` 0.296 and 0.199 ns and
``clk_axi`` 0.037 and 0.022 ns. ``clk_core`` exceeds the 0.35 ns of the
design review at slow (finding C1 and row T5): a slice's own registers
span 0.374 ns, and the top's lie inside the slices' range. It stays an
open item of release 1.3.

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
below are those of run r41, as the flow stitched them after global
placement. In the top's netlist ``scan_in[7s + k]`` reaches chain k of
slice s, so ports 0 to 27 belong to the slices and ports 28 to 34 to the
top's own logic.

=================  ==========  ================  =======================
Ports              Clock       Flip-flops        Chains
=================  ==========  ================  =======================
7s to 7s + 5       clk_core    588, last 587     6 in each slice
7s + 6             clk_bx      129               1 in each slice
28 to 32           clk_core    501, then 500     5
33                 clk_bx      437               1
34                 clk_axi     122               1
=================  ==========  ================  =======================

That is 3,656 flip-flops a slice and 3,060 at the top, 17,684 in all. The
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
in the specification). In the bench's BIST run of run r41's sign-off it
lasted from 42,158.7 ns to 220,858.3 ns, 178.7 us. It runs in mode
``mbist`` at the clocks of ``func``, and draws 82.53 mW at the typical
corner (run r41, on the top before its IR ECO), below the power virus's
106.92 mW.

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
hold slack. For run r41's IR ECO databases, in ``func`` and ``mbist`` at the
slow and fast corners, every group agrees within 31 ps (the hold of the
trigger inputs at slow; every other group within 8 ps). Single ports
differ by more than 50 ps in 4 port checks at slow in each mode and none at
fast, the worst at ``scan_in[19]``, the port with the largest wire
capacitance of section 2.3: the model sees its data 66 ps worse in setup
and 61 ps better in hold at slow. The comparison's slacks are not sign-off's: the model has no
registers whose mean clock arrival a port budget could follow, so both
views take the port delays from the clock edge, as a chip's constraints
written at its own clock pins would, and each register's insertion delay
lands in the slack. An output's setup slack there is therefore about the
insertion delay short (the scan outputs read -1.463 ns flat and
-1.455 ns in the model at slow on run r41), while the block's sign-off of
run r41, with its budgets at the mean arrival, meets every output's setup
at slow on the same database, by 1.190 ns at the worst output
``scan_out[14]``. What the comparison judges is the difference between the
views. A model written from the placed database of run r17 failed the
comparison in 17 of the 18 judged groups at slow and in all 18 at fast.

Run r41's sign-off meets hold by 63 ps at the fast corner, on a scan
path between two algorithm-reader registers (``g_cross[5].line[46]`` to
the scan input of ``g_cross[3].line[46]``), before and after the IR ECO.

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
Figure                               Slice (run r50)        Top column (run r50)
===================================  =====================  ==========================
Clusters, of them full               35, 13                 31, 9
Spare cells, ties apart              342 (2.11% placed)     288 (1.86% placed)
Ties of the spares                   157                    129
Worst flip-flop to a cluster         146.2 um placed,       145.6 um placed,
                                     147.8 um routed        147.7 um routed
Worst flip-flop to a full cluster    275.8 um placed,       281.2 um placed,
                                     277.1 um routed        281.2 um routed
Worst pin-channel register           821.7 um (exempt)      402.1 um (exempt)
Placed utilization, spares included  52.0% (51.97%)         49.7% of the column
===================================  =====================  ==========================

``make spare-maps`` draws each level's clusters on its hand-off database
(``scripts/spare_map.tcl``): red squares are full clusters, green ones
the basic mix, each with its number (the ``<cluster>`` of the names) and
the outline of its 150 um reach; blue dots are the flip-flops that the
spares serve, orange ones the pin-channel registers, and the grey boxes
the macros, with the pin channels in yellow. The pictures are run r50's.

.. image:: spares_slice.png
   :width: 560
   :alt: Spare clusters of the slice (run r50)

.. image:: spares_top.png
   :width: 560
   :alt: Spare clusters of the top column (run r50)

In the slice the spares' leakage is 62 nW of the slice's 7.1 uW and their
clocks about 0.13 mW at the typical corner with default activity (a timing
session on run r50's routed slice, not a sign-off figure), against the
slice's 20.92 mW on the sign-off workload. The worst VDD drop at a spare
is 0.309 mV, against 0.804 mV over the whole slice (sign-off of run r50).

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

The rehearsals of run r50 used the figures below. They rehearse the flow on
the hand-off databases and are not product changes.

====================================  ==========================  ==========================
Figure                                Slice (run r50)             Top (run r50)
====================================  ==========================  ==========================
Cone after mapping                    ``nand3_1``, ``nor2_1``,    ``nor3_1``, ``nor2_1``,
                                      two ``inv_1``, a spare      two ``inv_1``, a spare
                                      flip-flop                   flip-flop
Clusters                              11 (flip-flop and three     26 (flip-flop and two
                                      gates), 34                  gates), 7, 21
Tie wires cut, nets routed again      8, 14                       8, 15
Other nets moved by the router        2, one a clock net          52, most of them clock nets
Cells added, removed, resized, moved  0, 0, 0, 0                  0, 0, 0, 0
Routing time                          311 s                       428 s
``func`` setup / hold at sign-off     +0.640 / +0.019 ns          +0.494 / +0.027 ns
Sign-off                              29 checks passed, all but   29 checks passed, all but
                                      ``record``                  ``record`` and ``levels``
                                                                  (the slice rehearsal's
                                                                  verdict)
====================================  ==========================  ==========================

Run r49's slice change moved Metal1 to Metal4 and Via1 to Via3 only, and
its Activ, GatPoly, Cont, nSD, pSD and NWell equal the hand-off GDS's
(``make metal-eco-layers-trb_slice``). A change at one level must be timed
at the other: in run r49 the slice's rehearsal met its own port budget and
the top's rehearsal missed setup by 0.144 ns on the path from the changed
``bist_done``; in run r50 the top met it (+0.494 ns). The router moves nets that the change does
not touch, at the top clock trunks among them; their timing is sign-off's
to judge, and the stage lists them.
