=========================================
r15: top hold repaired on its extraction
=========================================

Run r14 left 180 hold misses at the slow corner (-0.486 ns) on scan-shift
paths that the first repair round had judged met on global-route estimates.
A second round (``ECO_MODE=hold`` in ``flow/lib/eco.tcl``, variant ``eco2``)
repairs hold alone on the corners' extraction of r14's repaired layout. Its
delay cells sit beside their loads, so their new nets are left unestimated.
The changed nets get guides from a global route that allows congestion, and
are routed again. Commands, on 8 threads::

    make build/trb_top/results/ihp-sg13g2/trb_top/eco2/6_eco_after.slow.spef   # about 15 minutes
    signoff run signoff/trb_top.toml -j 8 --record -D slice=build/trb_slice/views

``make top-eco`` runs both rounds.

.. list-table:: The round in numbers
   :header-rows: 1

   * - Step
     - Result
   * - Hold endpoints found
     - 347 at -0.486 ns
   * - Hold buffers
     - 41
   * - Cells legalized, nets routed again
     - 373 (largest move 53 um), 742
   * - Antenna rounds after routing
     - 4 violations, then 0; 0 router violations

Sign-off
========

Verdict: ``SIGNOFF FAIL`` (about 25 minutes). 25 checks passed, drc and lvs
among them. Failed: gatesim. Open: slack (setup), clocks, electrical and
levels.

.. list-table:: Before and after the round (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup (func, mbist)
     - -0.805 ns, 47 endpoints
     - -0.785 ns, 48 endpoints
   * - Hold, worst over corners
     - -0.486 ns (slow), -0.201 ns (fast)
     - +0.007 ns
   * - Pins over slew / capacitance
     - 12 / 4
     - 12 / 5
   * - Clock-pin slew (typical)
     - 698.8 ps, 9 pins
     - 697.4 ps, 9 pins
   * - clk_core skew / port skew
     - -
     - 1.427 ns / 0.293 ns
   * - Power-virus power / IR drop
     - 112.71 mW / 0.22%
     - 112.80 mW / 0.2185% (2.62 mV)
   * - BIST run power / IR drop
     - 81.25 mW / 0.161%
     - 81.25 mW / 0.161%
   * - Placed cells
     - -
     - 24,122

gatesim now fails. Every run on the final netlist fails from the second
random start (it passed in r14 with the same seeds): the slice SRAM
wrapper's assertion ``bist_enable_idle`` fires at 22 ns, within the first
three core cycles, in slice 3's lane 1. The assertion is disabled while
``rst_n`` is low now or was low one cycle before, but a random start can
hold the slice's reset input high until the top's reset synchronizer has
flushed, and the BIST enable register then changes from its random value.
The netlist change only moved which random values the simulator drew. The
assertion needs a disable condition that holds until a reset has been seen;
that is an RTL change after the freeze, with this failure as its reason, and
it has not been made.

Own checks on the final netlists
================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, top (eco2 database)
     - PASS, 35 chains; the swapped copy fails
   * - Four-state
     - PASS; the copy without the reset fails (300 unknown samples)
   * - Flat timing (extracted, nominal capacitance)
     - FAIL: clk_core setup -1.020 ns at slow (acc_* into the slices),
       hold -0.036 ns (clk_core) and -0.146 ns (clk_bx) at slow, clk_bx
       hold -0.121 ns at fast

The slice's scan shift (r13 database) passed in run r14 and is unchanged.
