=====================================================
r19: whole sign-off from a clean checkout
=====================================================

``make signoff`` ran as one command on a fresh clone of commit 638146d, with
an empty build folder, on 8 threads (other jobs shared the machine for part
of the run)::

    git clone <repository> trb && cd trb && make signoff

It took 3 h 12 min 40 s (05:17:43 to 08:30:23) and ended with ``make
signoff: a check failed`` (exit 2). The commit carries the fixes of run r18:
nominal parasitics in the repair rounds at both corners, 20% slew and
capacitance margins at the top, the top's views from its last round, and a
repair round that falls back to placement estimates on RSZ-0074.

.. list-table:: Stages of the run
   :header-rows: 1

   * - Stage
     - Minutes
   * - Slice, RTL to GDS
     - 49
   * - Slice, five repair rounds (the second on placement estimates)
     - 44
   * - Slice views, three corners side by side
     - 11
   * - Top, synthesis to GDS against those views
     - 18
   * - Top, a repair round and two hold rounds
     - 18
   * - Top views, four sign-off runs and the own checks
     - 53

Results
=======

.. list-table:: Sign-off of run r19
   :header-rows: 1

   * - Figure
     - trb_slice
     - trb_top
   * - Verdict
     - ``SIGNOFF FAIL``: electrical
     - ``SIGNOFF FAIL``: slack (a stale pending row), levels (the slice),
       record; open: electrical
   * - Setup, worst (ns)
     - +0.077
     - +0.404
   * - Hold, worst (ns)
     - +0.012
     - +0.027
   * - Electrical
     - ``input4608/X`` 327.7 fF against 300 at slow
     - two clock buffers at fanout 16 against 8; no slew miss
   * - Power-virus power (mW)
     - 18.40
     - 98.69
   * - Record
     - within 2%
     - wire length 1.784e6 um against 1.824e6 recorded (2.2%)

The top's hold and slew misses of r17 are gone: its slack passes in every
mode and corner, so nothing failed under the pending row ``trb_top:slack``,
which the slack check then failed on. The slice's miss is an input port
buffer (``sg13g2_buf_1`` at ``up_data[21]``) driving an inverter 1.06 mm
away. Its second repair round had fallen back to placement estimates, which
read the net under the limit, and the later rounds repaired hold only. The
top's two clock buffers are ``clkbuf_0_clk_axi_column`` and the copy that
``cts.tcl`` split off it: the tree builder gave that root 32 loads, and the
split halved them.

Own checks (``make signoff``'s tail):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - slice 7 chains, top 35 chains pass; swapped copies fail
   * - Four-state simulation
     - passes; the copy without a reset fails (300 unknown samples)
   * - SRAM wrappers' assertion check
     - passes
   * - Cell classes
     - slice passes (20,305 cells, 56.7%); the top fails on 397
       ``long_net_buf`` repeaters that no class named
   * - Channel widths
     - not run, since the class check before it failed
   * - Flat timing, every mode, slow and fast
     - passes (clk_bx hold +0.030 ns at fast; r17 failed by 0.017 ns)
   * - Boundary comparison
     - passes in every mode and corner, at most 29 ps apart

Fixes after the run
===================

- The hold rounds now repair slew and capacitance on the extraction before
  hold, and the slice gets a sixth round.
- ``cts.tcl`` cuts a clock net over the fanout limit into groups of eight,
  each copy placed at its group's centre, and repeats while any net is over.
- ``scripts/cell_classes.tcl`` counts ``long_net_buf`` repeaters as repair
  buffers.
- The pending row ``trb_top:slack`` is removed.

These were run on this run's databases as run r20, not from a clean
checkout.
