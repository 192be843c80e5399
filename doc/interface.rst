.. ---------------------------------------------------------------------------
.. interface.rst    Monywa-TRB ports, registers and transfer rules
.. ---------------------------------------------------------------------------

######################
Monywa-TRB interface
######################

==================
1. Top-level ports
==================

``trb_top`` has the ports below. Widths are in bits. Every output comes straight
from a flip-flop. The edges and timing budgets are given in the Monywa-TRB
specification, section 4.

===================  ====  =====  ============  ============================================================
Port                 Dir   Width  Clock         Function
===================  ====  =====  ============  ============================================================
``clk_core``         in    1                    core clock, 115 MHz
``clk_bx``           in    1                    crossing clock, 40.08 MHz, asynchronous to the others
``clk_axi``          in    1                    register clock, 57.5 MHz, ``clk_core`` divided by two
``rst_core_n``       in    1      async         core reset, active low
``rst_bx_n``         in    1      async         crossing-side reset, active low
``rst_axi_n``        in    1      async         register-side reset, active low
``bx_obj``           in    512    ``clk_bx``    object bits of the current crossing
``bx_algo``          in    64     ``clk_bx``    algorithm and condition bits of the current crossing
``trg_accept``       in    1      ``clk_bx``    accept for the crossing sampled L crossings earlier
``trg_bx``           in    12     ``clk_bx``    crossing number of the accept, copied into header 0
``trg_busy``         out   1      ``clk_bx``    accepts are discarded while high
``trg_warning``      out   1      ``clk_bx``    occupancy at or above ``WARN_LEVEL``
``ro_data``          out   64     ``clk_core``  readout beat
``ro_valid``         out   1      ``clk_core``  ``ro_data`` holds a beat
``ro_last``          out   1      ``clk_core``  this beat is an event's trailer
``ro_ready``         in    1      ``clk_core``  the link takes the beat in this cycle
``axi_awaddr``       in    12     ``clk_axi``   write address
``axi_awvalid``      in    1      ``clk_axi``
``axi_awready``      out   1      ``clk_axi``
``axi_wdata``        in    32     ``clk_axi``   write data
``axi_wstrb``        in    4      ``clk_axi``   ignored, every write is a whole word
``axi_wvalid``       in    1      ``clk_axi``
``axi_wready``       out   1      ``clk_axi``
``axi_bresp``        out   2      ``clk_axi``   OKAY (00) or SLVERR (10)
``axi_bvalid``       out   1      ``clk_axi``
``axi_bready``       in    1      ``clk_axi``
``axi_araddr``       in    12     ``clk_axi``   read address
``axi_arvalid``      in    1      ``clk_axi``
``axi_arready``      out   1      ``clk_axi``
``axi_rdata``        out   32     ``clk_axi``   read data
``axi_rresp``        out   2      ``clk_axi``   OKAY (00) or SLVERR (10)
``axi_rvalid``       out   1      ``clk_axi``
``axi_rready``       in    1      ``clk_axi``
``scan_en``          in    1      shift         scan shift enable
``test_mode``        in    1      shift         clock-gate test enable, scan mode
``scan_in``          in    35     shift         28 slice chains and 7 top chains
``scan_out``         out   35     shift         chain outputs
===================  ====  =====  ============  ============================================================

Slice s holds ``bx_obj[128s+127:128s]``, and object j (0 to 3) of slice s is
``bx_obj[128s+32j+31:128s+32j]``. An object is empty when its 32 bits are all
zero.

============================
2. Trigger and crossing data
============================

``bx_obj`` and ``bx_algo`` are sampled at every ``clk_bx`` rising edge and
written into the latency buffers, except while ``rst_bx_n`` is in effect and
during a BIST run. ``trg_accept`` and ``trg_bx`` are sampled at the same edge.

The outcome of an accept depends on the state at the edge that samples it, as
listed below. The event format, the window and the flags are defined in the
Monywa-TRB specification, sections 2.1 and 3.

===========================================  ======================================================
Condition at the sampling edge               Outcome
===========================================  ======================================================
``trg_busy`` = 1                             discarded, not numbered, not counted
``trg_busy`` = 0, rules kept, FIFO space     numbered, queued, built
``trg_busy`` = 0, a rule broken              numbered, queued, built with ``RULE``, counted in
                                             ``RULE_COUNT`` when the event completes
``trg_busy`` = 0, accept FIFO full           numbered but not queued, so no event has this number.
                                             The next queued accept carries ``ACCEPT_LOST`` and
                                             ``LOST_COUNT`` adds the missing numbers.
``trg_busy`` = 0, window not all written     built with ``DATA_LOST`` and an empty payload
===========================================  ======================================================

A broken rule never stops an accept and never raises ``trg_busy``. An accept that
breaks a rule still enters the rule history, so it counts against the accepts
that follow. Event numbers are consecutive within a run except where an accept
was not queued. They restart at 0 after a ``clk_bx`` reset.

``trg_busy`` resets to 1 and follows every reset, ``rst_axi_n`` included. It
falls only when no reset is in progress, the core has answered ready,
``RUN_EN`` is 1, no BIST run is requested or running and the derandomizer is
not busy. The levels are compared with the occupancy in ``clk_core``, and the
result passes two synchronizer stages and the output register, so a change
reaches ``trg_busy`` and ``trg_warning`` within four crossings. With ``RUN_EN``
at 1 and no other cause, ``trg_busy`` falls within six crossings after the last
reset port rises, and after a ``clk_bx`` reset ``trg_warning`` shows the core's
flag again within six crossings. ``trg_warning`` is 0 during a ``clk_bx``
reset. A core reset reaches it only through the core's flag, so it can stay 1
for up to four crossings after ``rst_core_n`` falls (section 6).

A flag rises when the occupancy reaches its level and falls when the
occupancy is below the level minus ``HYSTERESIS``. When ``HYSTERESIS`` is not
smaller than the level the difference is 0, and the flag stays high once raised
until a core reset. A level of 0 keeps its flag high.

``LOST_COUNT`` adds the numbers missing before an accept carrying
``ACCEPT_LOST`` when that accept is popped in ``clk_core``. Accepts dropped or
discarded by a reset are not counted anywhere.

==========
3. Readout
==========

The readout port is a valid/ready stream. A beat is transferred at a
``clk_core`` edge where ``ro_valid`` and ``ro_ready`` are both 1. Events leave in
the order of their numbers, one beat per transfer, and ``ro_last`` is 1 on the
trailer of each event and 0 on every other beat.

The rules below hold at the port.

* While ``ro_valid`` is 1 and ``ro_ready`` is 0, ``ro_data``, ``ro_last`` and
  ``ro_valid`` hold their values.
* ``ro_ready`` may change in any cycle, also in the middle of an event. A beat
  held while ``ro_ready`` is 0 is sent once when ``ro_ready`` returns. No beat is
  lost, repeated or reordered, and the event goes on with its next beat.
* ``ro_ready`` may be 1 while ``ro_valid`` is 0. Nothing is transferred then.
* An event is sent only after its trailer has been stored. With ``ro_ready``
  held at 1 its beats then follow at one per cycle. A receiver must still
  accept ``ro_valid`` = 0 between any two beats.
* ``ro_valid`` and ``ro_last`` are 0 during a core reset, and ``ro_valid``
  stays 0 until the first event after it.

``ro_ready`` enables the output register and its prefetch buffer directly, in
the same cycle. The block has no minimum reaction time to ``ro_ready``.

============
4. AXI4-Lite
============

4.1 Transfers
-------------

The register slave follows AXI4-Lite with 32-bit data and 12-bit byte
addresses. Registers sit on word addresses. ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]`` are ignored, and ``axi_wstrb`` is ignored, so every write
replaces the whole register. Each ready output is high while its channel can
take a request, the valid inputs go straight into registers, and the response
comes at least one cycle after the handshake. Software must not depend on a
fixed latency. The ready outputs are low while the slave is in reset and rise
one ``clk_axi`` cycle after its reset ends, so no handshake completes in reset.

The slave serves one transaction at a time. A write starts once both AW and W
have been presented. The response to every transfer is one of the following.

=============================================================  ==================================
Access                                                         Response
=============================================================  ==================================
read or write of a mapped register, no reset in effect         OKAY
read or write of an unmapped address                           SLVERR, reads return 0
read or write of a core-side register during a core reset      SLVERR, reads return 0, writes
                                                               have no effect
write of a read-only register                                  OKAY, no effect
any access while ``rst_axi_n`` is in effect                    not accepted (ready low)
=============================================================  ==================================

The slave reads the core reset at the output of its ``clk_core``
synchronizer, which is timed as synchronous to ``clk_axi``. "During a core
reset" means from the cycle that synchronized reset is seen until the cycle it
ends. ``rst_axi_n`` reaches the slave at the third ``clk_axi`` edge after the
port falls. A handshake at the first edge is answered at the second, and its
response must be taken at the third. Handshakes at the second and third edges
complete but get no response, and a response not taken by the third edge is
dropped.

4.2 Register map
----------------

Every register is 32 bits wide. The register map is given below. The column
"side" tells whether the register lives in ``clk_axi`` or ``clk_core``. Bits not
listed read 0 and ignore writes.

=========  ===============  ======  ======  ==============  ==================================================
Address    Name             Access  Side    Reset           Content
=========  ===============  ======  ======  ==============  ==================================================
0x000      ``ID``           RO      axi     0x54524231      constant ("TRB1")
0x004      ``CTRL``         RW      core    0               run enable and start bits (section 4.3)
0x008      ``STATUS``       RO      core    (live)          busy, warning and BIST state (section 4.3)
0x00C      ``WINDOW``       RW      axi     ``WINDOW``      [2:0] window length W\ :sub:`eff`
0x010      ``LATENCY``      RW      axi     500             [8:0] trigger latency L in crossings
0x014      ``WARN_LEVEL``   RW      axi     324             [10:0] occupancy at which warning rises
0x018      ``BUSY_LEVEL``   RW      axi     464             [10:0] occupancy at which busy rises
0x01C      ``HYSTERESIS``   RW      axi     64              [10:0] both flags fall below LEVEL - HYSTERESIS
0x020      ``OCCUPANCY``    RO      core    0               [10:0] beats in the two derandomizer banks
0x024      ``EVENT_COUNT``  RO      core    0               events whose trailer was written
0x028      ``RULE_COUNT``   RO      core    0               completed events with ``RULE``
0x02C      ``LOST_COUNT``   RO      core    0               accepts numbered but not queued
0x030      ``BIST_FAIL``    RO      core    0               fail bit of each macro (section 4.3)
=========  ===============  ======  ======  ==============  ==================================================

``WINDOW`` stores a written 0 as 1 and a value above ``WINDOW`` as ``WINDOW``.
``LATENCY`` stores a written value below 8 as 8 and above 500 as 500. A read
returns the stored value. The three levels are stored as written. The defaults
of ``WARN_LEVEL`` and ``BUSY_LEVEL`` are derived from ``WINDOW`` and are given
here for W = 7 (Monywa-TRB specification, section 7.3). The three counters are
32 bits wide and wrap. Every write of ``CTRL`` sets ``RUN_EN`` to bit 0 of the
data, so a write that starts BIST or clears the counters also writes
``RUN_EN``.

``OCCUPANCY`` counts the beats in the derandomizer's two banks, 0 to 1,024.
The five-beat prefetch buffer and the output register are not counted, so it
reads up to six below the beats stored and reaches 1,024 with 1,030 stored.
The warning and busy levels are compared with this count.

The configuration registers (``WINDOW``, ``LATENCY`` and the three levels) are
taken by the core for each accept when it is popped. Software changes them only
while ``RUN_EN`` is 0. A change during a run takes effect at an accept that is
not defined, so the order between such a write and the accepts around it is
free.

4.3 Fields
----------

The fields of ``CTRL``, ``STATUS`` and ``BIST_FAIL`` are listed below.

=====================  ======  =================================================================
Field                  Access  Function
=====================  ======  =================================================================
CTRL[0] RUN_EN         RW      1 lets accepts in. Cleared by a core reset only.
CTRL[1] BIST_START     W1S     writing 1 requests a BIST run. Reads 1 until the start is taken
                               or rejected at its last check, then 0. Writing 0 has no effect.
CTRL[2] CLEAR_COUNT    W1      writing 1 clears ``EVENT_COUNT``, ``RULE_COUNT`` and
                               ``LOST_COUNT``. Reads 0.
STATUS[0]              RO      1 while the core withholds accept permission, that is with
                               ``RUN_EN`` 0, a BIST run requested or running, the derandomizer
                               busy, or the core not yet ready after a reset. Read before the
                               synchronizer to ``clk_bx``.
STATUS[1]              RO      warning as computed in ``clk_core``
STATUS[2]              RO      BIST running, from the start taken until the ``clk_bx`` side
                               has released port A after the run
STATUS[3]              RO      BIST done, high from the end of a run until the next start taken
                               or a core reset
STATUS[4]              RO      BIST fail, the OR of ``BIST_FAIL``, valid with STATUS[3]
STATUS[5]              RO      BIST start rejected. Set when a start meets ``RUN_EN`` = 1 at its
                               first check, or a data path that is not empty at either check.
                               Cleared by the next start taken.
BIST_FAIL[4s+m]        RO      slice s, macro m (s and m 0 to 3)
BIST_FAIL[17:16]       RO      algorithm macros 0 and 1
BIST_FAIL[19:18]       RO      derandomizer banks 0 and 1
=====================  ======  =================================================================

``BIST_FAIL`` is valid while STATUS[3] is 1 and is cleared by a start taken and
by a core reset. A rejected start leaves STATUS[3], STATUS[4] and ``BIST_FAIL``
as they were.

=====================
5. Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is fixed as
listed below, or the order is stated to be free.

========================================================================  =================================================================
Case                                                                      Outcome
========================================================================  =================================================================
AXI read and write of one register together                               The read is served first and returns the old value only when
                                                                          its AR handshake comes before the edge at which the write's
                                                                          AW and W have both been taken and no earlier response is
                                                                          still waiting. Otherwise the write is served first and the
                                                                          read returns the written value.
configuration written during a run                                        Allowed by the slave but outside the programming rule. Events
                                                                          already popped keep the old value, and the accept at which
                                                                          the new value is first used is free.
``CLEAR_COUNT`` while a counter counts                                    The clear wins, and that count is lost.
Accept while ``trg_busy`` = 1                                             Discarded (section 2). ``trg_busy`` includes the BIST run,
                                                                          so no accept meets a test. It rises at the third ``clk_bx``
                                                                          edge after a reset port falls, and an accept sampled before
                                                                          then is handled as section 6 gives.
Accept that breaks a trigger rule                                         Built with ``RULE`` (section 2).
Accept while the accept FIFO is full                                      Number consumed, ``ACCEPT_LOST`` on the next queued accept,
                                                                          ``LOST_COUNT`` incremented (section 2).
Two accepts queued for staging                                            Served in number order. An accept that cannot be sent within
                                                                          ``HORIZON`` (16) core cycles, counted for its FIFO entry from
                                                                          the cycle the entry is seen in ``clk_core``, is sent as lost,
                                                                          and its event carries ``DATA_LOST``.
``BIST_START`` during traffic                                             Rejected when ``RUN_EN`` is 1 or the data path is not empty.
                                                                          STATUS[5] is set, CTRL[1] reads 0 again and traffic goes on
                                                                          undisturbed.
``BIST_START`` and ``RUN_EN`` = 1 in one write                            Rejected, because the start is judged with the run enabled.
``BIST_START`` soon after ``RUN_EN`` falls                                Judged again when the ``clk_bx`` side answers, and CTRL[1]
                                                                          reads 1 until then. If an accept sampled before ``trg_busy``
                                                                          rose is still queued, the start is rejected then.
``BIST_START`` during a BIST run                                          Held (CTRL[1] reads 1) and judged when the run has ended.
``RUN_EN`` written 1 after a start's first check or during a BIST run     Stored. The start is judged on the data path alone, and ``trg_busy``
                                                                          stays high until the run ends.
``RUN_EN`` written 0 with events in flight                                Accepted events complete and leave. ``trg_busy`` rises.
``ro_ready`` falls in the middle of an event                              The beat is held and the event resumes when ``ro_ready``
                                                                          returns (section 3).
AXI access during a core reset                                            SLVERR for core-side registers, OKAY for axi-side ones
                                                                          (section 4.1).
========================================================================  =================================================================

======================
6. Resets at the ports
======================

Every reset port is active low and asynchronous at the port, may be asserted
and released at any time and must stay low for at least 100 ns. Each port
enters two-stage synchronizers without an asynchronous clear in every domain
it reaches, so it acts only at the edges of those clocks. All three clocks must
run at their rated periods while any reset port is low, because a domain whose
clock is stopped never sees the reset and the crossings are then left half
cleared. The behaviour at the ports during each reset, and after it, is given
below. The Monywa-TRB specification, section 6, describes the effect on events
in flight.

================  ==========================================  ============================================
Reset             During the reset                            After the reset
================  ==========================================  ============================================
``rst_bx_n``      ``trg_busy`` 1, no crossing written.        ``trg_busy`` falls once the core has
                  A read in flight is aborted and its event   answered ready. Event numbers start at 0.
                  completes with ``DATA_LOST``. Queued        Windows that reach back before the first
                  accepts are dropped.                        crossing written after the reset are lost
                                                              (Monywa-TRB specification, section 6.2).
``rst_core_n``    ``ro_valid`` and ``ro_last`` 0,             ``RUN_EN`` is 0, so ``trg_busy`` stays 1
                  ``trg_busy`` 1, SLVERR for core-side        until software sets it. Counters, occupancy
                  registers. Held and queued events are       and BIST results read 0.
                  lost.
``rst_axi_n``     AXI ready and valid outputs 0,              Accesses are served normally once the
                  ``trg_busy`` 1. An access in progress       ready outputs rise (section 4.1). The
                  gets no response (section 4.1).             axi-side registers hold their defaults.
================  ==========================================  ============================================

The outputs follow each port after the edges listed below. Edges are counted
in the named clock, and edge 1 is the first that samples the port at its new
level. A port change that falls close to an edge can move a figure by one
edge.

================  =================================  ========================  ==============================
Reset             Output                             After the fall            After the rise
================  =================================  ========================  ==============================
``rst_bx_n``      ``trg_busy``                       1 from ``clk_bx`` edge 3  0 at ``clk_bx`` edge 5
``rst_bx_n``      ``trg_warning``                    0 from ``clk_bx`` edge 3  the core's flag from
                                                                               ``clk_bx`` edge 5
``rst_core_n``    ``ro_valid``, ``ro_last``          0 from ``clk_core``       0 until the first event
                                                     edge 3
``rst_core_n``    ``trg_busy``                       1 from ``clk_bx`` edge 3  1 until ``RUN_EN`` is written,
                                                                               then 0 within four crossings
``rst_core_n``    ``trg_warning``                    the core's flag, 0 from   the core's flag
                                                     ``clk_bx`` edge 3, 4
                                                     or 5
``rst_axi_n``     ``axi_awready``, ``axi_wready``,   0 from ``clk_axi``        ready 1 from ``clk_axi``
                  ``axi_arready``, ``axi_bvalid``,   edge 3                    edge 3
                  ``axi_rvalid``
``rst_axi_n``     ``trg_busy``                       1 from ``clk_bx`` edge 3  0 at ``clk_bx`` edge 4, 5
                                                                               or 6
================  =================================  ========================  ==============================

The figures after a rise hold with ``RUN_EN`` at 1, no other cause of busy and
the other ports released earlier. ``trg_busy`` rises only at the third
``clk_bx`` edge after a port falls. An accept sampled at the first two edges
after ``rst_bx_n`` falls is numbered and then dropped with the queued accepts,
with no event, no ``ACCEPT_LOST`` and no count in ``LOST_COUNT``, and one
sampled at the third edge is discarded. Accepts sampled at the first three
edges after ``rst_core_n`` falls are numbered and queued, and then lost as the
Monywa-TRB specification, section 6.2, gives. ``rst_axi_n`` drops no accept.

A transfer offered in the first cycle after a reset port rises may wait a few
cycles while the reset leaves its synchronizer. It is not lost, because valid
stays asserted under the AXI and stream rules, and accepts are held off by
``trg_busy``.

==============
7. Slice ports
==============

``trb_slice`` has the ports below. Every output is registered except
``scan_out``, which is tied low in the RTL and stitched by the flow.

================  ====  ================  ============  ======================================================
Port              Dir   Width             Clock         Function
================  ====  ================  ============  ======================================================
``clk_core``      in    1                               core clock
``clk_bx``        in    1                               crossing clock
``rst_core_n``    in    1                 ``clk_core``  synchronous reset, already synchronized by the top
``rst_bx_n``      in    1                 ``clk_bx``    synchronous reset, already synchronized by the top
``bx_obj``        in    128               ``clk_bx``    this slice's object bits, registered in the slice
``bx_waddr``      in    9                 ``clk_bx``    write address from the top's crossing counter
``bx_wen``        in    1                 ``clk_bx``    write enable, low in reset, in the first two edges after it and during BIST
``acc_valid``     in    1                 ``clk_core``  one-cycle start of a window read
``acc_addr``      in    9                 ``clk_core``  first (oldest) crossing, straight to ``B_ADDR``
``acc_len``       in    3                 ``clk_core``  window length, 1 to ``WINDOW``
``acc_lost``      in    1                 ``clk_core``  read nothing, send an empty fragment with the lost bit
``acc_abort``     in    1                 ``clk_core``  level, the synchronized ``clk_bx`` reset
``acc_ready``     out   1                 ``clk_core``  a staging buffer is free
``up_data``       in    64                ``clk_core``  beat from the eastern neighbour
``up_valid``      in    1                 ``clk_core``
``up_last``       in    1                 ``clk_core``  last beat of a fragment
``up_end``        in    1                 ``clk_core``  last beat of the event's last fragment
``up_ready``      out   1                 ``clk_core``
``dn_data``       out   64                ``clk_core``  beat toward the west (slice 0 feeds the builder)
``dn_valid``      out   1                 ``clk_core``
``dn_last``       out   1                 ``clk_core``
``dn_end``        out   1                 ``clk_core``
``dn_ready``      in    1                 ``clk_core``
``bist_start``    in    1                 ``clk_core``  one-cycle start of the March test
``bist_done``     out   1                 ``clk_core``  high from the end of the test to the next start or reset
``bist_fail``     out   4                 ``clk_core``  fail bit of each macro, valid with ``bist_done``
``scan_en``       in    1                 shift
``test_mode``     in    1                 shift         clock-gate test enable
``scan_in``       in    ``SLICE_CHAINS``  shift
``scan_out``      out   ``SLICE_CHAINS``  shift
``slc_id``        in    2                 strap         slice number, copied into the mask word
``slc_end``       in    1                 strap         1 for slice 3, whose fragment ends the event
================  ====  ================  ============  ======================================================

7.1 Broadcast
-------------

The top asserts ``acc_valid`` for one cycle, and only when every reader showed
``acc_ready`` in the previous cycle, so two ``acc_valid`` cycles are never
adjacent. A slice takes every ``acc_valid``. With
``acc_lost`` = 0 it reads ``acc_len`` crossings from ``acc_addr`` upward,
modulo 512, one a cycle, and builds the fragment from them. With ``acc_lost``
= 1 it reads nothing and sends a one-beat fragment with mask 0 and the lost bit.
While ``acc_abort`` is 1 every read in flight stops, and its fragment is sent
with mask 0 and the lost bit. A window that is queued or taken while
``acc_abort`` is 1 is treated in the same way. Fragments are sent in the order of their
``acc_valid``.

7.2 Chain
---------

For each event a slice sends its own fragment, with ``dn_last`` on its last beat
and ``dn_end`` = ``slc_end`` on that beat. When ``slc_end`` is 0 it then forwards
``up_`` beats unchanged until it has forwarded a beat with ``up_end``. Both
streams follow the valid/ready rules of section 3. Each hop is registered and
carries one beat per cycle.

7.3 BIST
--------

``bist_start`` comes only while port A is idle and the data path is empty. The
slice then tests its four macros one at a time. ``bist_done`` rises when the last
macro is finished, and ``bist_fail[m]`` is 1 when macro m gave a wrong read.
A core reset stops the test, with one idle cycle before the BIST enable of the
macro falls.
