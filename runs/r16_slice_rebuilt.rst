===================================================
r16: slice rebuilt with shared ties and five rounds
===================================================

The slice was built again from RTL after two RTL changes with their reasons
(the BIST compare per macro, review item C3, and the SRAM wrappers'
assertion, C5) and three flow changes: shared tie cells, a clock tree of
``sg13g2_buf_4`` and ``sg13g2_buf_8`` (C6), and the timing model measured as
the top sees it (C2). Commands, on 8 threads::

    make slice-views        # 53 minutes to GDS, then the repair rounds and the views
    signoff run signoff/trb_slice.toml -D build=build --record

Cells
=====

``make cell-classes`` gives the classes of the routed slice, before (r13)
and after (the final round of this run). The tie count falls because
neighbouring constant macro pins share one tie, and registers without a
reset share one per 40 um tile up to the fanout limit of 8. The clock tree
halves in area because the tree builder no longer picks ``sg13g2_buf_16``
under the clock gates.

.. list-table:: Routed slice by class (count / um2)
   :header-rows: 1

   * - Class
     - r13
     - r16
   * - Logic
     - 8,800 / 90,936
     - 10,199 / 98,529
   * - Flip-flops
     - 3,586 / 227,734
     - 3,586 / 227,734
   * - Clock tree
     - 1,830 / 78,589
     - 1,835 / 41,735
   * - Repair buffers
     - 3,172 / 28,082
     - 3,241 / 28,472
   * - Hold cells
     - 374 / 6,107
     - 501 / 8,181
   * - Ties
     - 4,426 / 32,122
     - 798 / 5,792
   * - Antenna diodes
     - 318 / 1,731
     - 335 / 1,824
   * - Cells (fill aside)
     - 22,506 / 465,301
     - 20,495 / 412,266
   * - Utilization
     - 64.4%
     - 57.0% (49.5% placed)

The logic grew by 1,400 cells (13,500 to 14,921 after synthesis, mostly
``sg13g2_nand2_1`` in place of ``sg13g2_mux2_1``). The RTL change adds
about 250 gates, so the rest is ABC mapping the changed netlist
differently. That was not pursued.

At the tree stage of a trial build (4 threads), clk_core skew was 0.324 ns
against 0.423 ns with the stock buffers, and the tree-stage hold repair
added 195 buffers against 219. The slice's own clock report of the final
database (``trb_slice_clocks.txt`` in the views) gives clk_core 2.196 ns mean
insertion at slow with 0.311 ns skew, and clk_bx 1.322 ns with 0.184 ns.

Repair rounds
=============

Five rounds ran on the routed slice, each judged on the extraction with the
kit's rules (1.12 and 0.88 on capacitance at slow and fast).

.. list-table:: Rounds (extracted, worst over slow and fast)
   :header-rows: 1

   * - Round
     - Mode
     - Setup after (ns)
     - Hold after (ns)
     - What it did
   * - routed
     - -
     - -0.862
     - -0.047
     - before any round
   * - eco
     - repair
     - +0.054
     - -0.020
     - setup, slew, capacitance on fitted estimates
   * - eco2
     - repair
     - +0.211
     - -0.020
     - 8 nets with guides that missed a pin routed again, 16 stranded
       diodes removed
   * - eco3
     - hold
     - +0.211
     - +0.040
     - 3 hold buffers
   * - eco4
     - hold
     - +0.208
     - -0.026
     - 6 registers left on inner clock nets given their own buffer
   * - eco5
     - hold
     - +0.209
     - +0.044
     - 2 more such registers, hold repaired on eco4's new branches

The whole sign-off of eco3 ended with one clock pin at 156.0 ps at the
typical corner against 150: ``bx_data_q[1]`` hung on the inner net
``clknet_5_7_0_clk_bx_regs``, which the tree builder had run 780 um from
its buffer to four registers with no leaf in reach. Rounds eco4 and eco5
give such registers a ``sg13g2_buf_8`` of their own beside them. Round eco4
added its buffers after its hold repair had read the old clock wires, so
hold fell to -0.026 ns until eco5.

The first round ran with the repair script before the changes for review
item C7 (snapshot of ``flow/``, guides, stranded diodes); the later rounds ran
with them. The stranded-diode removal in eco2 and eco4 measured a diode's
distance to the other cells' origins, which for a macro is its corner; the
antenna rounds after routing put back what the rule needs (the antenna
check passes). The script now measures to the pins.

Sign-off
========

Verdict: ``SIGNOFF PASS`` (9 minutes, 29 checks passed; frozen, rebuilt,
levels and faults not applicable). The run of eco3 had failed only the
clock-pin slew of ``bx_data_q[1]`` and the pending rows of slack and
capacitance, which nothing failed under any more; those rows are removed.

.. list-table:: Sign-off before and after (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Setup (func, mbist)
     - -0.033 ns, 3 endpoints
     - +0.209 ns
   * - Hold, worst over corners
     - +0.026 ns
     - +0.060 ns
   * - Pins over capacitance
     - 8 (372 fF)
     - 0
   * - Clock-pin slew (typical)
     - 86.9 ps
     - 87.5 ps
   * - Power-virus power / IR drop
     - 21.49 mW / 0.090%
     - 18.41 mW / 0.047% (0.56 mV)
   * - Cell area
     - 465,301 um2
     - 412,266 um2

Own checks on the final database: ``make slice-scan-sim`` shifts through all
7 chains and fails on the copy with two scan inputs swapped.
