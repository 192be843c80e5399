===============================================================
r25: make release rehearsed on the replaced machine, stopped
===============================================================

``make release ECOIR_RUN=dev10`` ran on a fresh clone of commit 5577a20
(the design of release 1.0) with an empty build folder, on 8 threads,
from 05:45. The machine had been replaced since run r24, so the run shows
whether the flow repeats there, and its sign-off reports served to try the
scripts of release 1.1 before the release run. It was stopped at 08:28,
after the top's sign-off and its BIST run, to free the cores for run r26.
The steps after that point (the own checks, the top's ECO sign-off and the
IR record) did not finish.

What ran
========

.. list-table:: Steps of run r25
   :header-rows: 1

   * - Step
     - Result
   * - slice-views
     - passed, 104 minutes (133 in r24)
   * - signoff-slice, slice-ecoir-views, signoff-slice-eco
     - ``SIGNOFF PASS`` with the release bars, 4, 18 and 4 minutes
   * - top-views
     - passed, 45 minutes
   * - signoff-top
     - ``SIGNOFF PASS`` with the release bars, 9 minutes
   * - signoff-bist
     - passed, 5 minutes, with the slices at the estimate of 15.67 mW
   * - signoff-checks, signoff-top-eco, eco-ir-after
     - stopped

The synthesized netlists are those of r24 (slice ``1_2_yosys.v`` sha1
a49dab83), and the sign-off figures repeat r24's: slice setup +0.1203 ns
and hold +0.0552 ns, 18.67 mW and 0.608 mV; top setup +0.2341 ns and hold
+0.0379 ns, 100.13 mW.

Scripts tried on its build
==========================

``make release-paths`` on the slice's sign-off run first refused an
``input external delay`` line that carries an edge (commit 3cec0ac mends
the parser). It then agreed with sign-off's worst slack within 0.1 ps in
``func`` setup and hold and within 4.3 ps in ``shift`` setup, and on the
top within 4.5 ps, where sign-off's session refers the input budget of
``ro_ready`` to a clock arrival 4.5 ps later (4.9159 against 4.9114 ns).

The top's BIST run through the configuration that
``scripts/bist_top_config.py`` wrote from the slice's BIST report
(14.2863 mW a slice) gave 75.31 mW and a drop of 1.583 mV, against
80.85 mW and 1.638 mV with the slices at 15.67 mW.
