=====================================================
r23: first make release from a clean checkout, failed
=====================================================

``make release ECOIR_RUN=r23`` ran on a fresh clone of commit 81992be with
an empty build folder, on 8 threads, started at 15:20. It is ``make
signoff`` and ``make eco-ir`` as one run with the release bars
(``signoff run --release``) on the four configurations. The machine was
shut down at about 17:35, before the run ended; its build folder and logs
went with it, so the figures below are those read from the step logs while
it ran, and no file of the run is left to read again.

What ran
========

.. list-table:: Steps of run r23
   :header-rows: 1

   * - Step
     - Result
   * - slice-views (the slice to GDS, six repair rounds, views)
     - passed, 105 minutes
   * - signoff-slice (``--release``)
     - ``SIGNOFF FAIL``: setup -0.088 ns at slow in func and mbist, one
       endpoint; hold +0.055 ns; every other check passed, record, drc,
       lvs and mutants among them
   * - signoff-slice-eco (``--release``)
     - ``SIGNOFF FAIL`` on the same path
   * - top-views
     - the top's flow from synthesis to GDS in 17 minutes; worst slack
       +0.118 ns setup and -0.033 ns hold before its rounds, +0.334 and
       +0.031 ns after the first round; the run ended in the later rounds
   * - signoff-top, signoff-bist, signoff-checks, the top's IR round,
       eco-ir-after
     - not reached

The failing path
================

``u_formatter.sel_low[16]`` to ``u_formatter.pick_low[7]`` at slow: the
select fans out through a string of ``sg13g2_buf_1`` fanout buffers at
1.1 ns of slew, an ``sg13g2_inv_1`` drives 243 fF, and an
``sg13g2_nand4_1`` ends at 1.74 ns of slew. The slice's six repair rounds
judge setup on global-route estimates in the first two and repair only hold
on the extraction in the last four, so none of them saw this path short at
sign-off's capacitance.

What changed
============

Commit 05a86f1 adds a seventh slice round (``ECO_MODE setup``): setup
repair on the extraction by sizing and pin swaps alone, so that every net
keeps its extracted wires, then hold repair. The final slice, the slice's
sign-off files and the IR round's frozen start move to it. Its first full
test is the next clean run, r24.
