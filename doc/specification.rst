.. ---------------------------------------------------------------------------
.. specification.rst    Monywa-TRB specification, floorplan and clocking
.. ---------------------------------------------------------------------------

##########################
Monywa-TRB specification
##########################

==========
1. Design
==========

Monywa-TRB is the trigger-record readout builder of a collider global-trigger
ASIC in IHP SG13G2. Every bunch crossing delivers 512 object bits and 64
algorithm bits on the crossing clock. The block keeps each crossing in a
512-deep circular latency buffer. For each trigger accept it reads a window of
crossings around the accepted one, formats the window into one event and queues
the event in a derandomizer. The readout link takes one 64-bit beat per core
cycle.

The design has two levels. The top level ``trb_top`` holds the shared logic and
four instances of the hardened partition ``trb_slice``. The slices are identical
and each holds a quarter of the object bits (128 bits, four 32-bit objects per
crossing). The ports and registers are given in the Monywa-TRB interface.

The design is sized by the parameters below, which are set in ``trb_pkg``. Every
module takes them from the package, and the slices are instantiated without an
override.

=================  =======  ==========================================================
Parameter          Value    Meaning
=================  =======  ==========================================================
``WINDOW``         7        largest window W in crossings (3 to 7 are supported)
``DEPTH``          512      latency-buffer depth in crossings (9-bit address)
``LAT_MIN``        8        smallest trigger latency in crossings (section 7.2)
``LAT_MAX``        500      largest trigger latency in crossings (section 7.2)
``HORIZON``        16       core cycles an accept may wait in ``clk_core`` for staging (section 7.2)
``SLICE_CHAINS``   7        scan chains of one slice
``TOP_CHAINS``     7        scan chains of the top's own logic
=================  =======  ==========================================================

1.1 Slice units
---------------

Each slice contains the units below, one module per file.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
latency buffer           four two-port 512x32 macros, port A written on ``clk_bx`` at the
                         address ``bx_waddr`` sent by the top, port B read on ``clk_core``
window reader            W reads per accept, read data registered at the macro pins,
                         two staging buffers in the logic column, object-present mask
formatter                drops empty objects, packs the others two to a beat behind the
                         mask word and appends a CRC-32 word
chain merge              sends the slice's own fragment, then forwards its eastern
                         neighbour's fragments
BIST engine              March C- test of the four macros, one macro at a time
=======================  ==================================================================

1.2 Top units
-------------

The top level contains the units below.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
reset control            synchronizes the three reset ports and passes each reset across
                         the crossings it touches
accept path              accept capture, the crossing counter that addresses every latency
                         buffer, the fill counter, event numbering and the rule history
rule check               1 in 3, 2 in 25, 3 in 100 and 4 in 240 crossings
accept FIFO              four entries from ``clk_bx`` into ``clk_core`` with gray pointers
broadcast                computes the window, waits for every reader and sends one
                         ``acc_`` word to the four slices and the algorithm reader
event side               algorithm latency buffer and reader (two two-port macros), event
                         builder, derandomizer (two single-port 512x64 banks), readout
busy control             occupancy thresholds and the ``trg_busy`` and ``trg_warning`` flags
AXI registers            AXI4-Lite slave and register file on ``clk_axi``
BIST control             start checks, the ``clk_bx`` handshake and the result registers
=======================  ==================================================================

The 20 macros are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (16 in the slices and 2 at
the top) and ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (2 at the top). Each is used
through its wrapper, which ties ``A_DLY`` and ``B_DLY`` to 1. The slow-corner
clock-to-output of the two-port macro is about 6.6 ns of the 8.695 ns period, so
every read-data pin drives a register placed beside the macro with no logic in
between.

The planned size is 16,000 cells per slice and 13,000 cells at the top. This is
29,000 unique and 77,000 placed cells. ``WINDOW`` was planned at 5 and set to 7,
the largest supported value, at the first synthesis, because the design at
W = 5 came out well below this size. Sizes are given below as formulas in W and
evaluated at the built W = 7.

============
2. Pipeline
============

2.1 Latency buffer and window
-----------------------------

The top's crossing counter is the only write address. It is registered in the
top and sent to every latency buffer as ``bx_waddr`` with the write enable
``bx_wen``, so all five buffers hold a crossing at the same address. Each slice
registers its object bits at the ``clk_bx`` edge and writes them into port A one
crossing later.

An accept sampled at ``clk_bx`` edge k refers to the crossing sampled at edge
k - L, where L is the ``LATENCY`` register. The window holds the W\ :sub:`eff`
crossings sampled at edges k - L - h to k - L - h + W\ :sub:`eff` - 1, oldest
first, with h = floor((W\ :sub:`eff` - 1) / 2). The window length
W\ :sub:`eff` is the ``WINDOW`` register, at most ``WINDOW``. An odd window is
centred on the accepted crossing, so at W = 7 it spans three crossings on
either side.

A fill counter counts the crossings written since the last ``clk_bx`` reset or
BIST run and saturates at 512. A window whose oldest crossing was sampled before
the first crossing written since then is lost. Its event carries ``DATA_LOST``,
and no reader touches the buffer for it.

2.2 Accept path and broadcast
-----------------------------

An accept sampled while ``trg_busy`` is low is numbered, checked against the
trigger rules and written into the accept FIFO together with ``trg_bx``, the
crossing pointer, the fill count and its flags. The FIFO write pointer reaches ``clk_core``
through two synchronizer stages. The broadcast pops the entry, computes the
start address and length from ``LATENCY`` and ``WINDOW``, and holds the result
until every reader is ready.

The broadcast asserts ``acc_valid`` for one cycle, and only when all five readers
showed ``acc_ready`` and the builder showed ``ev_ready`` in the previous cycle.
A reader takes every ``acc_valid``. The broadcast reaches the four slices in the
same cycle through the top's south channel, not through the chain. Each of the
four FIFO entries has its own age counter, which counts core cycles from the
cycle the entry is seen in ``clk_core``, so time spent queued behind another
accept counts too. If the age reaches ``HORIZON`` before the entry is sent, or
its window is lost, it is sent with ``acc_lost`` and no reader reads the buffer.

2.3 Window reader and formatter
-------------------------------

A reader issues one port-B read a cycle. The first address goes from the
broadcast register straight to ``B_ADDR``, without a register in the slice. Read
data is registered at the macro pins and written into one of two staging
buffers in the logic column in the next cycle. The staging holds 2 x W x 128
flip-flops per slice, which is 1,792 at W = 7. The algorithm reader at the top
has the same two buffers at 64 bits, 2 x 7 x 64 = 896 flip-flops.
``acc_ready`` is high while a staging buffer is free. Two buffers serve
overlapping windows from accepts three crossings apart.

The formatter turns a full staging buffer into a fragment (section 3.2). It
drops every object whose 32 bits are zero, packs the rest behind the mask word
two words to a beat, and ends with the CRC-32 word. It has three stages: the
select stage finds the next two present objects and registers them as one-hot
selects, the pick stage multiplexes their words out of the staging buffer, and
the output stage adds the CRC. The staging buffer is freed when its last beat
leaves the select stage, and the fragment then waits in a buffer of one full
fragment (2W + 1 beats) ahead of the chain, so a slice's staging is free again
while the fragments of the slices west of it still pass the chain.

2.4 Chain, builder and derandomizer
-----------------------------------

The slices form a chain from east to west. Slice 3 has its ``up_`` input tied
idle and ``slc_end`` tied to 1, and slice 0 feeds the builder. For each event a
slice sends its own fragment and then forwards upstream beats until it has passed
one with ``up_end``. Every hop is a registered valid/ready stage with a skid
buffer, so the chain carries one beat per cycle.

The builder writes the two header beats, the algorithm beats, the four fragments
in slice order and the trailer into the derandomizer. The derandomizer has two
512x64 single-port banks (1,024 beats). One beat pointer is kept on each side,
and bit 0 of a pointer selects the bank, so a pair of beats may straddle two
addresses. Up to two beats are written in one cycle and up to two are read in
the next, so each bank alternates between write and read and both sides sustain
one beat per cycle. An event's last beat without a partner is written and read
alone, with the other bank's enable low, so an event never waits for the next
one.

An event is read only after its trailer has been written. The banks have no
spare bit, so the read side finds the end of each event from the window length
and flags in header 0 and from the mask word of each fragment, and drives
``ro_last`` from that count. A prefetch buffer of five beats sits between the
banks and the output register. The output register and its prefetch buffer
are enabled directly by ``ro_ready``, so the link runs at one beat per cycle
while every output comes from a flip-flop.

=================
3. Event format
=================

3.1 Beats
---------

An event is a sequence of 64-bit beats. The first 32-bit word of a beat is in
bits [31:0]. The beats follow in the order given below.

===============  ===========================================================================
Beat             Content
===============  ===========================================================================
header 0         [63:32] event number, [27:16] ``trg_bx``, [11:8] W\ :sub:`eff`, [7:0] flags
header 1         [40:32] address of the window's first crossing, [8:0] trigger latency L
algorithm        W\ :sub:`eff` beats, ``bx_algo`` of each window crossing, oldest first
fragment 0..3    one fragment per slice, slice 0 first (section 3.2)
trailer          [63:32] event number, [23:16] flags, [15:0] beats in the event,
                 header and trailer included
===============  ===========================================================================

All bits not listed are 0. The flags are listed below.

=====  ===============  =====================================================================
Bit    Name             Set when
=====  ===============  =====================================================================
0      ``DATA_LOST``    the window reaches crossings not written since the last ``clk_bx``
                        reset or BIST run, its read could not start within ``HORIZON``, or
                        (trailer only) a read was aborted
1      ``RULE``         this accept broke a trigger rule
2      ``ACCEPT_LOST``  one or more accepts numbered before this one were not queued
7:3    (none)           always 0
=====  ===============  =====================================================================

``DATA_LOST`` in header 0 means that the window was known to be lost when the
event started, from the fill count or the horizon. The trailer flags are the
header flags with the lost bit of every fragment ORed into ``DATA_LOST``. A
lost window has all-zero algorithm beats and four empty fragments with their
lost bit set. A read aborted by a ``clk_bx`` reset shows in the fragments and
the trailer. Its algorithm beats are zeros where the abort met the top's
algorithm read and carry the window's bits otherwise, and header 0 does not
show the abort.

3.2 Fragment
------------

A fragment is a stream of 32-bit words, two to a beat, lower word first. It
holds the mask word, the non-empty objects in crossing order and then object
order, the CRC-32 word and, when the word count is odd, one zero pad word.

The mask word carries bit 4c + j for object j (0 to 3) of window crossing c
(0 is the oldest) in bits [4W\ :sub:`eff` - 1:0], the lost bit in bit 29 and the
slice number in bits [31:30]. The other bits are 0. At W = 7 the present bits
fill [27:0] and bit 28 is always 0. The CRC is the IEEE 802.3
CRC-32 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final
complement) over the mask word and the object words, each word taken least
significant byte first. It equals the usual ``crc32`` of the little-endian byte
stream of those words.

3.3 Sizes
---------

A fragment with n present objects takes ceil((n + 2) / 2) beats. A full fragment
(n = 4W) takes 2W + 1 beats and an empty one takes one beat. A full event is
therefore

   2 + W + 4 (2W + 1) + 1 = 9W + 7 beats,

which is 70 beats at W = 7, with full fragments of 2W + 1 = 15 beats. The
shortest event at W = 7 (every object empty) has 2 + 7 + 4 + 1 = 14 beats, and
an event with one object in slice 0 has 15.

============
4. Clocking
============

4.1 Clocks
----------

The block has three clock ports, listed below.

=============  ===========  ===========  ==========================================================
Port           Frequency    Period (ns)  Domain
=============  ===========  ===========  ==========================================================
``clk_core``   115 MHz      8.695        window read, formatter, chain, builder, derandomizer, BIST
``clk_bx``     40.08 MHz    24.95        latency-buffer writes, accept capture, rule check, busy
``clk_axi``    57.5 MHz     17.39        AXI4-Lite slave and registers
=============  ===========  ===========  ==========================================================

``clk_axi`` comes from the chip's clock generator with its rising edges aligned
to every second rising edge of ``clk_core``. The constraints create it on its
port as a generated clock of ``clk_core`` divided by two, so paths between the
two are timed and have no synchronizer. ``clk_bx`` is asynchronous to both. A
crossing period is 2.87 core cycles.

Every signal that crosses into or out of ``clk_bx`` uses one of the schemes below.

==========================  =======================  ==========================================
Signal                      Direction                Scheme
==========================  =======================  ==========================================
accept FIFO pointers        ``clk_bx`` to core       gray code, ``trb_sync`` per bit
``bx_algo``, ``bx_obj``     ``clk_bx`` to core       through the two-port macros only
accept permission           core to ``clk_bx``       level, ``trb_sync``
warning                     core to ``clk_bx``       level, ``trb_sync``
BIST request and answer     both ways                four-phase handshake, ``trb_sync``
resets                      both ways                level, ``trb_sync`` (section 6)
==========================  =======================  ==========================================

The configuration registers (``WINDOW``, ``LATENCY`` and the levels) live in
``clk_axi`` and are read in ``clk_core`` directly, because the two clocks are
synchronous. They are static during a run, because software changes them only
while ``RUN_EN`` is 0. Accepts sampled before busy rose can still be queued
then, so each window takes its length, start and reach from one sample of the
configuration, one core cycle before its pop, and is either the old or the
new window.

4.2 Modes
---------

Timing is checked in three modes, named as follows.

==========  ===========================================  ================================
Mode        Clocks                                       Case analysis
==========  ===========================================  ================================
``func``    all three at the periods above               ``test_mode`` = 0, ``scan_en`` = 0
``shift``   every clock port at 40 ns (25 MHz)           ``test_mode`` = 1, ``scan_en`` = 1
``mbist``   as ``func``, memories on their BIST ports    ``test_mode`` = 0, ``scan_en`` = 0
==========  ===========================================  ================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps in every
mode. The slow corner is slow_1p08V_125C with maximum RC and the fast corner is
fast_1p32V_m40C with minimum RC, both with 5% OCV. Hold is met at the fast
corner.

4.3 Port budgets
----------------

The external share of each period is given below. Every input is driven by
``sg13g2_buf_4``, and every output is loaded with 10 fF except ``trg_busy`` and
``trg_warning``, which cross the chip and are loaded with 30 fF.

==============================================================  ======  ============  ==================
Ports                                                           Edge    Clock         External budget
==============================================================  ======  ============  ==================
``bx_obj[511:0]``, ``bx_algo[63:0]``                            north   ``clk_bx``    8.7 ns in (35%)
``ro_data``, ``ro_valid``, ``ro_last``, ``ro_ready``            south   ``clk_core``  3.5 ns (40%)
``trg_accept``, ``trg_bx``, ``trg_busy``, ``trg_warning``       west    ``clk_bx``    13.7 ns (55%)
``axi_*``                                                       west    ``clk_axi``   8.7 ns (50%)
``scan_*``, ``test_mode``                                       west    shift         30% in ``shift``
clocks and resets                                               west
==============================================================  ======  ============  ==================

Every output of the block comes straight from a flip-flop. ``ro_ready`` drives
the enable of the clock gate in front of the readout data register and the
enables of ``ro_last``, ``ro_valid``, the read index and the level counter,
about a dozen loads, and the AXI valid inputs go straight into registers. The
3.5 ns input budget of ``ro_ready`` leaves about 4.9 ns for that logic.

4.4 Clock gates and scan
------------------------

Clock gates are ``sg13g2_slgcp_1`` cells used through ``trb_clock_gate``, with
their test enable on ``test_mode``. Every flip-flop is scanned, with separate
chains for each clock domain and at most about 600 flip-flops a chain. A slice
has 7 chains (six of 587 or 588 flip-flops on ``clk_core`` and one of 129 on
``clk_bx``) and the top's own logic 7 (five of about 500 on ``clk_core``, one of
437 on ``clk_bx`` and one of 122 on ``clk_axi``), so the block has 35 scan inputs
and 35 scan outputs. The chains are stitched by the flow after global
placement, in the order of the ports, so a chain never changes clock and needs
no lock-up latch. No chain ends on the first stage of a synchronizer.

================
5. Trigger side
================

5.1 Numbering and rules
-----------------------

An accept sampled while ``trg_busy`` is 1 is discarded. It is not numbered and
not counted. An accept sampled while ``trg_busy`` is 0 gets the next event
number, which is 32 bits wide and starts at 0 after a ``clk_bx`` reset. It enters
the rule history and is checked against the four trigger rules. A rule (n in m)
is broken when the accepts in the last m crossings, this one included, number
more than n.

=======  =========  =====================================
Rule     Accepts    Crossings
=======  =========  =====================================
1        1          3
2        2          25
3        3          100
4        4          240
=======  =========  =====================================

An accept that breaks a rule is still built and carries ``RULE``. The outcome
of every accept, including one that meets a full accept FIFO, is listed in the
Monywa-TRB interface, section 2.

5.2 Busy and warning
--------------------

``trg_busy`` is a ``clk_bx`` flip-flop that resets to 1. It is high while any of
the following holds, each condition synchronized into ``clk_bx``:

* a reset is in progress or has not yet been answered by a ready flag from
  ``clk_core``,
* ``RUN_EN`` is 0,
* a BIST run is requested or running,
* the derandomizer is busy.

With ``RUN_EN`` at 1 and no other cause, ``trg_busy`` falls within six crossings
after the last reset port rises.

The derandomizer is busy from the cycle its occupancy reaches ``BUSY_LEVEL`` until
the occupancy falls below ``BUSY_LEVEL`` - ``HYSTERESIS``. ``trg_warning`` follows
``WARN_LEVEL`` in the same way. Occupancy counts the beats held in the
derandomizer's two banks. The five-beat prefetch buffer and the output register
are not counted, so occupancy reads up to six below the beats stored and
reaches 1,024 with 1,030 stored. The levels are compared with this count.

==========
6. Resets
==========

6.1 Synchronization
-------------------

Each domain has its own active-low reset port (``rst_core_n``, ``rst_bx_n``,
``rst_axi_n``), asynchronous at the port. Each passes a two-stage ``trb_sync``
without a reset into its own domain, and the flip-flops behind the port
synchronizers use synchronous resets. A reset therefore acts only at clock
edges, and all three clocks must run at their rated periods while any reset
port is low. A reset
that clears one side of a crossing is also synchronized into the other domain
and clears that side, so a reset of one domain alone leaves no crossing half
full. No port accepts a transfer while the logic behind it is in reset.

6.2 A reset of one domain in mid-traffic
----------------------------------------

The effect of each reset asserted alone while events flow is listed below.

================  ================================================================================
Reset             Effect
================  ================================================================================
``rst_bx_n``      The crossing counter, fill counter, rule history, event number and the FIFO
                  write side restart. The first crossing written afterwards is the one sampled
                  at the sixth ``clk_bx`` edge after the rise, and port A writes it at the
                  seventh. It has address 3 in header 1, and each later crossing the next
                  address modulo 512. Seen in ``clk_core``, the reset clears the FIFO read side,
                  so queued accepts are discarded, and reaches every reader as ``acc_abort``. A
                  read in flight stops, and its fragment is still sent, framed as usual, with mask
                  0 and the lost bit. That event completes with ``DATA_LOST`` in its trailer.
                  ``trg_busy`` stays high until the core has answered ready again.
                  ``RUN_EN`` and the configuration keep their values.
``rst_core_n``    Every ``clk_core`` register clears, which includes the readers, staging,
                  formatter, chain, builder, derandomizer pointers and occupancy, counters,
                  ``CTRL`` and the BIST engines. The FIFO write side clears through its
                  crossing one crossing after ``trg_busy`` has risen, so every accept
                  sampled while ``trg_busy`` reads 0 is still numbered. Queued accepts,
                  including one taken in that last crossing, are lost without
                  ``ACCEPT_LOST``, while event numbering goes on. The first accept queued
                  after the reset carries no ``ACCEPT_LOST`` for accepts lost before it. Held events are lost, and ``ro_valid`` and ``ro_last`` are
                  low.
                  ``trg_busy`` rises and stays high until the core is out of reset, a ready
                  flag has crossed back and ``RUN_EN`` has been set again. The AXI slave
                  answers SLVERR to core-side registers. A BIST run stops with the idle cycles
                  of section 8.
``rst_axi_n``     The AXI slave and the AXI-side registers return to their defaults, and an access
                  in progress is dropped without a response. ``trg_busy`` follows this reset
                  through its own synchronizer into ``clk_bx`` and stays high until the core's
                  ready flag, which includes this reset, has crossed back. ``RUN_EN`` is
                  core-side and keeps its value, so events accepted afterwards use the default
                  configuration.
================  ================================================================================

6.3 Minimum reset length
------------------------

Every reset port must be held low for at least 100 ns, alone or together with
the others. This is four crossing periods (99.8 ns). The asynchronous start can
cost one period, which still leaves three ``clk_bx`` edges and eleven
``clk_core`` edges at which the synchronizers sample the reset. The core reset
passed into ``clk_bx`` is therefore at least ten core cycles (87 ns, more than
three crossing periods) long and is sampled by at least two ``clk_bx`` edges.
Every register behind the port synchronizers, including the synchronizer
stages of the crossings, has a synchronous reset, so one sampled edge in each
domain clears it.

=====================
7. Sizes and margins
=====================

7.1 Accept-to-staging latency
-----------------------------

From the accept at the port to the last window word in a slice's staging, at
most 10 + W core cycles are allowed without contention (17 at W = 7). Core edges
are counted from the ``clk_bx`` edge that samples the accept (edge 0). The first
core edge can fall too close to edge 0 for the synchronizer to capture, and the
table below assumes this worst case.

===============  ====================================================================
Core edge        Step
===============  ====================================================================
0                accept, crossing pointer and ``trg_bx`` written into the accept FIFO
2, 3             FIFO write pointer through the two synchronizer stages
4                entry popped into the broadcast register
5 to 4 + W       one read a cycle, the first address straight to ``B_ADDR``
6 to 5 + W       read data registered at the macro pins
7 to 6 + W       data written into staging, the last word at edge 6 + W
===============  ====================================================================

The accept can reach the port up to one crossing period (2.87 core cycles)
before edge 0. The worst case from the port is therefore 2.87 + 6 + W, about
8.9 + W cycles (15.9 at W = 7), which leaves a margin of about one cycle against
the budget. No unit may add a stage to this path without a new budget. The
figure is derived and has not been measured yet.

7.2 Overwrite horizon, HORIZON and LATENCY
------------------------------------------

At L = 500 the window's oldest crossing is sampled at edge k - 500 - h, which
is k - 503 at W = 7 (h = 3). Its slot is rewritten with the crossing sampled at
edge k + 9, which is 224.6 ns or 25.8 core cycles after the accept. That write
reaches the macro one crossing later still, which is kept as margin. W = 7 is
the tightest supported case, because h is largest there. Later crossings of a
window are read one core cycle apart but are overwritten one crossing apart, so
the oldest crossing decides.

An accept's FIFO entry is seen in ``clk_core`` at edge 3, and its age counter
starts in that cycle. The entry can be sent for reading only while its age is
below ``HORIZON``, whether it waits at the head of the FIFO or behind another
entry, and the age check ends when the window is sent. A reader raises
``acc_ready`` every other cycle while one staging buffer is free, so a second
window can be sent three cycles into a read and then waits in the reader
until that read ends, up to W - 3 cycles. The first read therefore comes at
edge 5 + ``HORIZON`` + W - 3 at the latest. At W = 7 the horizon must satisfy
9 + ``HORIZON`` < 25.8, so ``HORIZON`` is at most 16. ``HORIZON`` = 16 places
the latest first read at edge 25, 0.8 cycle ahead of the overwrite. An accept
still waiting after ``HORIZON`` cycles is sent with ``acc_lost``, and its event
has an empty payload and ``DATA_LOST``.

The ``LATENCY`` range keeps every read on crossings that port A has written and
will not touch during the read.

* Upper limit. The oldest slot must survive until edge 25, so
  (512 - L - h) x 2.87 > 25, that is 512 - L - h >= 9 crossings. With h = 3
  this gives L <= 500. ``LAT_MAX`` = 500 is therefore the largest latency
  that keeps the oldest slot until edge 25 ((512 - 500 - 3) x 2.87 = 25.8),
  and the crossing of write delay at the macro is the only margin at W = 7.
* Lower limit. The newest crossing k - L + W - 1 - h is written at edge
  k - L + W - h, which is k - L + 4 at W = 7. It must be written before the
  accept is sampled, so L >= 4. ``LAT_MIN`` = 8 keeps the newest crossing at
  least four crossings (11.5 core cycles) clear of the slot port A is writing
  when the earliest read starts.

Values written outside 8 to 500 are stored clamped to that range.

7.3 Derandomizer thresholds
---------------------------

The derandomizer holds 1,024 beats. Once the occupancy reaches ``BUSY_LEVEL``,
up to four more accepts can arrive before the trigger sees ``trg_busy``, which
is the most the 4-in-240 rule still allows, and up to four accepts can already
be waiting in the accept FIFO. All eight may be full events of 9W + 7 beats, so
the busy level must leave room for eight full events. The warning rises two
full events earlier. At W = 7 this gives

   ``BUSY_LEVEL`` = 1024 - 8 x 70 = 464,

   ``WARN_LEVEL`` = 1024 - 10 x 70 = 324.

Both defaults are derived from ``WINDOW`` in ``trb_pkg`` (``EVENT_BEATS``,
``BUSY_DEFAULT`` and ``WARN_DEFAULT``) and follow in the table below.

==================  =========  ======================================================
Register            Default    Derivation
==================  =========  ======================================================
``BUSY_LEVEL``      464        1,024 beats less eight full events
``WARN_LEVEL``      324        1,024 beats less ten full events
``HYSTERESIS``      64         flags fall below 400 (busy) and 260 (warning)
==================  =========  ======================================================

Under the rules the long-term rate is at most four accepts in 240 crossings, one
accept per 60 crossings (668 kHz). At 70 beats an event this is 46.8 million
beats per second, 41% of the link's 115 million. The derandomizer holds bursts
and the link drains them.

7.4 IR-drop shares
------------------

The limit is 24 mV per rail (2% of 1.2 V) at 1.25 times the power-virus power.
At the simulated power this is 19.2 mV or 1.6%. The drops of the two levels
add, so the limit is shared as given below.

=========  ===================  ====================  ======================================
Level      At simulated power   At 1.25 x power       Reason
=========  ===================  ====================  ======================================
top        1.0% (12.0 mV)       15 mV                 current crosses the strip from six taps
slice      0.6% (7.2 mV)        9 mV                  fed over its own TopMetal1 pins
total      1.6% (19.2 mV)       24 mV
=========  ===================  ====================  ======================================

The power-virus run of the top-level testbench (``+test=workload``) sets the
activity. It drives full-toggle
object and algorithm data with no empty objects, accepts at the tightest spacing
the rules allow and ``ro_ready`` held high, so the builder writes and the link
reads the derandomizer in every cycle of each burst. Slice 0 is analysed in
place because it carries the most chain traffic.

=========
8. BIST
=========

The BIST controller is started and read over AXI4-Lite. A start is judged at
two checks. The first requires ``RUN_EN`` at 0 and an empty data path, the
second an empty data path. The data path is empty when the accept FIFO is
empty, the readers, chain and builder are idle, the derandomizer is empty and
the output register holds no beat. A start that fails either check is
rejected, sets the reject bit in ``STATUS`` and leaves STATUS[3], STATUS[4]
and ``BIST_FAIL`` as they were.

A start that passes the first check runs the following sequence.

#. The controller raises a request that is synchronized into ``clk_bx``.
#. The ``clk_bx`` side drops ``bx_wen`` for one whole crossing, so port A is
   idle, clears the fill counter, holds it at 0 and answers.
#. The controller checks the data path again when the answer arrives. The
   start is taken if the path is still empty, which clears the reject bit,
   STATUS[3], STATUS[4] and ``BIST_FAIL``. An accept sampled just before
   ``trg_busy`` rose can still be queued, and the start is then rejected and
   the request withdrawn.
#. The four slice engines and the top engine start together. Each tests its
   macros one at a time with March C-, {up/down w0; up r0,w1; up r1,w0; down
   r0,w1; down r1,w0; up/down r0}, on ``clk_core``.
#. When every engine is done the request falls, ``bx_wen`` resumes after one
   idle crossing and the fill counter starts again from 0.

The two-port macros are tested through their ``B_BIST`` port with
``A_BIST_EN`` tied to 0 and port A held idle by ``bx_wen``. The single-port
banks are tested through their ``A_BIST`` port. Every change of a BIST enable has
one idle cycle of the macro before and after it, as the macro datasheet requires.
This also holds when a core reset ends a run, because the BIST enable register
clears one cycle after the memory enable. ``trg_busy`` stays high for the whole
run. The restarted fill counter marks every window that reaches back into the
test as lost, so no test pattern leaves as data.

March C- takes 10 operations per word, 5,120 per macro, and the engine adds
four cycles per macro around the BIST enable. At one operation per cycle, four
macros in turn take 20,496 core cycles (about 178 us) plus the ``clk_bx``
handshake, whatever W is. This is a derived figure. Testing all four macros of a
slice at once would draw about 18 mW a slice from the macros against about
8.4 mW of memory power in the power virus, and one macro at a time draws about
4.5 mW.

=============
9. Floorplan
=============

9.1 Regions
-----------

The block is a strip of about 4:1 between the condition and algorithm logic on
the north side and the readout link on the south side. From west to east it
holds the top column and slices 0 to 3, with a 40 um channel between adjacent
slices. A 40 um top-level channel runs along the south side of the slices. It
carries the accept broadcast, ``bx_waddr``, the BIST control and the slices'
test signals from the top column. The outline is set from the first synthesis so
that standard cells fill 52% of the area left to them in each slice and in the
top logic. The first estimates of the plan are given below; the built outline
follows the table.

=================  ==============  =========================================================
Region             Size (um)       Contents
=================  ==============  =========================================================
block              5,600 x 1,300   top column, four slices, three channels, south channel
top column         1,000 x 1,300   algorithm macros as a facing pair near the north edge,
                                   derandomizer banks as a facing pair near the south edge,
                                   builder beside slice 0
slice              1,120 x 1,260   logic column of about 400 um on the west with the staging
                                   and formatter, SRAM column on the east
channel            40 wide         chain hop and supply straps between slices
south channel      40 high         broadcast, BIST and test signals
=================  ==============  =========================================================

The width is 1,000 + 4 x 1,120 + 3 x 40 = 5,600 um and the height is
1,260 + 40 = 1,300 um. The two-port macro measures 685.49 x 219.77 um
(0.151 mm2), so four of them take 43% of a slice's 1.41 mm2. Four stacked
macros with two 80 um pin channels use 1,039 um of the slice height.

The built outline follows the first synthesis at W = 7. A slice is 1,248.96 x
1,262.52 um: a 541 um logic column, the SRAM column with 5 um halos, and a
12 um strip east of it for the ``up_`` port buffers. The 213 um band between
the two pairs is a placement blockage, because over a macro only Metal5 is free
and it runs east to west, so no wire could reach the pin channels from there.
The top column is 992.16 um wide in run r08, sized so that the top's
synthesized logic fills 52% of it beside its macros and their halos, so it
moves with the synthesized area. The whole block is then 6,147.36 x
1,334.34 um, a strip of 4.6:1.

9.2 Macro placement
-------------------

The following rules hold for every macro.

* In a slice the four macros stack in the east column as two facing pairs. The
  upper macro of a pair is R0 with its pins on its lower edge, the lower one is
  MX with its pins on its upper edge, and the pair shares a pin channel of about
  80 um.
* A pin channel holds only the read-data registers of its pair (64 for a
  two-port pair). ``B_DOUT`` may drive at most 0.064 pF, and the staging does
  not fit there. At W = 7 a pair's 896 staging flip-flops and 64 read-data
  registers would need about 111% of one channel's area before halos.
* The top's algorithm pair and derandomizer pair follow the same R0 over MX
  rule.
* Macros are never rotated.

Object bits enter a slice at its north edge above the logic column. The chain
input arrives at the east edge and crosses the SRAM column on Metal5 to the
logic column, and the chain output leaves at the west edge. The broadcast enters
at the south edge.

9.3 Routing and power grid
--------------------------

The slices route Metal1 to Metal5 and carry their grid on Metal5 (horizontal,
crossing the macros' Metal4 supply pins) and TopMetal1 (vertical full-height
straps, exported as the slice's supply pins). The chain tracks over the SRAM
column are reserved in the Metal5 strap pitch. The top routes up to TopMetal1
and uses TopMetal2 for power only. Its TopMetal2 straps run east to west over
the whole block and join every slice's TopMetal1 pins. North to south current
flows in the top's own TopMetal1 straps in the top column and in the three
channels, and the top's IR model counts no current through slice metal. The
top's TopMetal2 straps are 8 um wide and run in VDD and VSS pairs 5 um apart,
the kit's spacing beside a line over 5 um wide over a parallel run of more
than 50 um (rule TM2.bR, checked on the top's routed GDS by ``make
topmetal-rules``).

Every macro input that a gate drives has an antenna diode (``antennanp``)
just outside the macro's halo, across from its pin, and every standard-cell
gate that a macro output drives has one beside it. This holds for the SRAMs
in a slice and at the top, and for the slices at the top. Macro inputs held
by a tie cell have none, since the tie joins the net on Metal1. Each level's
routed GDS, with the macros' own metal and gates, is held to the kit's
antenna rule counting a diode only from the metal layer that joins it to the
gate (``make antenna-strict``).

Each rail enters at six TopMetal2 pins, three on the north edge and three on the
south edge. They are placed where the top has TopMetal1, over the top column and
over channels 0|1 and 2|3, and they are the only feed points of the IR analysis.
The TopMetal2 straps still run to the west and east edges, as wires without a
pin, in the database and in the abstract.

9.4 Clock distribution
----------------------

A slice builds both of its clock trees by script rather than with the tree
builder. Every driver has at most eight loads, the Liberty fanout limit. Each
clock gate is first cloned, one clone for each group of up to eight nearby
registers, because the staging and fragment registers are placed by bit and the
registers of one gate otherwise spread over the whole height of the logic
column. A clone drives its group through one leaf buffer. The registers on the
root net are grouped into leaf groups of up to eight within 120 um (half
perimeter), and the leaf buffers into second-level groups within 300 um. Above
that the tree is built top down by halving the loads across the longer side of
their area, three halvings to a level, with each ``sg13g2_buf_16`` at the centre
of its branches, so all branches of a level carry the same number of loads. A
clone's clock pin takes the place of a second-level buffer's input, and the tree
ends in one root buffer at the clock pin. No buffer is added for wire length
alone.

The SRAM clock pins are driven one leaf stage ahead of the flip-flops. This
designed offset shortens the macros' 6.6 ns read path and adds to the hold margin
of their inputs. Its value, with the other targets of the slice's trees, is given
below for the routed slice at slow with sign-off's extraction.

==========================================  ============  ============
Figure (slow, routed)                       ``clk_core``  ``clk_bx``
==========================================  ============  ============
Mean insertion at the flip-flops            1.4 ns max    1.2 ns max
Spread over the flip-flops                  0.20 ns max   0.25 ns max
SRAM clock pins against the flip-flop mean  -0.10 ns      -0.15 ns
Tolerance of each SRAM clock pin            0.10 ns       0.10 ns
==========================================  ============  ============

The top's own distribution, the trunks from the west ports along the south
channel to the slices' clock pins and the column's trees behind a return
branch, balances the column against the slices' insertion as their timing
views give it.

9.5 Spare cells
---------------

Both levels carry spare cells, so that a late functional fix can be made in the
metal and via layers alone. A metal-only change cannot add a cell, a diode or a
tie, so the spares hold all three kinds.

Count and places. Spares make up about 2% of a level's placed standard cells
(1.5 to 3%, ties not counted). They stand in clusters, because a fix of a few
gates is wired inside one cluster with short wires. Every flip-flop of a level
outside the SRAM pin channels has a cluster within 150 um (Manhattan, from the
flip-flop's centre to the centre of the cluster's cells), so that a changed
register's new cone is reached with one wire of at most that length. The
clusters are placed by a greedy cover of the flip-flops at global placement,
aimed at 135 um, which leaves room for the moves of legalization and of the
tree stage. A site is refused when a
cluster's 40 x 24 um would touch a pin channel (section 9.2 keeps the channels
for the read-data registers), a macro or its halo, where the SRAMs block Metal1
to Metal4, or a placement blockage. The read-data registers in the pin channels
are exempt from the 150 um rule: a fix acts on their loads in the logic, and
their distance is recorded. In the top the clusters stand in the column, where
all of the top's registers stand from the tree stage on. The slice's spares are
one set, shared by its four instances, as the slice is one hardened block.

Mix. Every cluster holds the gates that most fixes of a control path need: an
inverter (``inv_1``), two-input NAND and NOR (``nand2_1``, ``nor2_1``), AOI and
OAI (``a21oi_1``, ``o21ai_1``), a small buffer (``buf_2``) and an antenna diode
(``antennanp``), for a long new wire, since a metal-only change cannot add one.
About one cluster in three is full. A second greedy cover among the chosen sites
puts a full cluster within 300 um of every flip-flop outside the pin channels.
A full cluster adds three-input NAND and NOR (``nand3_1``, ``nor3_1``), a 2:1
multiplexer (``mux2_1``), XOR and XNOR (``xor2_1``, ``xnor2_1``), a strong
buffer for a long wire or a fan-out (``buf_8``), and one scan flip-flop
(``sdfrbpq_1``) for each clock domain among the flip-flops nearest it. The split
keeps the placed utilization, spares included, at most 52%. With the full mix in
every cluster a development build of the slice at commit 0078c9a placed at
52.6%.

Connections. Every gate input is tied low through the kit's tie cells of the
cluster, never to a rail. Each tie cell drives at most eight inputs, the
Liberty fanout limit, and no two inputs of one cell, because a tie net on
several inputs of one cell was read with partial parasitics at sign-off.
Outputs are left unconnected. A spare flip-flop is a scan flip-flop clocked
from its domain's tree, so that no register is unclocked and a later change
does not touch the tree. Its clock pin joins the domain's root net before the
tree is built, which puts it in a leaf group within the fanout limit. Its data, scan data and scan enable pins are tied low
and its reset high. It does not join the scan chains: a change that uses it
then only cuts ties, the chains and the scan ports stay as they are, and the
shift simulation is unchanged. The cost is that a spare flip-flop is not tested
by scan until a change uses it. A diode's pin is a diode, not a gate, and stays
unconnected.

Protection. Gates, diodes and ties are ``dont_touch`` from their insertion, so no
repair sizes, removes or buffers them. The flip-flops become ``dont_touch`` once
the tree is built, since a ``dont_touch`` flip-flop stops the tree builder
(ODB-0370). Names follow ``spare_<cluster>_<index>_<cell>`` and
``spare_<cluster>_tie<n>``, so a script finds them, and ``make cell-classes``
counts them as a class of their own. Placed utilization, spares included, stays
at most 52% in the slice and in the top's column.

9.6 Risks
---------

The floorplan is built around the risks listed below.

============================================  ================================================
Risk                                          Plan
============================================  ================================================
SRAM read path, 6.6 ns of 8.695 ns            register at the pins, clock the macro early,
                                              measure at the first placement
chain and straps share Metal5 over SRAM       chain tracks reserved in the strap pitch,
                                              congestion checked at global routing
hot spots at the SRAM pin channels            only read-data registers there, clock buffers
                                              spread, straps added by ECO
broadcast to slice 3, about 4 mm in a cycle   top-level repeaters in the south channel,
                                              timed flat
============================================  ================================================
