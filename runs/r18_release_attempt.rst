=====================================================
r18: first whole sign-off from a clean checkout
=====================================================

``make signoff`` was started as one command on a fresh clone of commit
0f441ee, with an empty build folder, on 8 threads. The commit carried two
fixes found by reading the sign-off of run r17 against the repair rounds'
own timing:

- The rounds extracted with the kit's rules and scaled the capacitance to
  1.12 at slow and, through ``extract.tcl`` dividing the fast factor by the
  slow one, to 0.79 at fast. Sign-off extracts once and reads the same
  nominal parasitics at every corner (r17: equal capacitance on every net in
  its slow, typical and fast files). At fast the clk_bx trunk to slice 3 then
  read 52 ps early in the rounds (capture at 1.167 ns against sign-off's
  1.219 ns), so the last top round saw +0.035 ns of hold on ``bx_obj[412]``
  where sign-off read -0.005 ns. The factors are now 1.0 at both corners.
  The slice's timing views are written from the same extraction.
- The top had no slew or capacitance margin, and its first round left one
  SRAM address pin over its limit on its own estimates. The top now repairs
  with 20% margins, as the slice does.

``top-views`` also wrote the top's Liberty from the first round's database;
it now reads the last round's.

Where it stopped
================

The slice was built to GDS in 54 minutes and its first repair round passed.
The second round stopped after 65 minutes of the run::

    eco: 14 nets with guides that miss a pin
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout4836/X' and net 'net4835' at grid (39600, 874800): found route to
    7 pins, expected 8

The load pin ``fanout4831/A`` has its centre at y = 791.70 um, and the net's
stored guides start at 792.00 um. The round's guide test counts a guide when
it touches the pin's box, so it kept the net, while the resizer places the
pin by its centre and found no route there.

A test by pin centre was tried next, on the same database: it flagged 3,017
nets, since the router's own pin positions are not the centres either, and
routing them all again stopped the first round on GRT-0183 (heap underflow on
``net7925``). That test was dropped. A round now catches RSZ-0074 from the
resizer and repairs on placement estimates instead. On the same databases the
first round repeated exactly (14 stale nets, the same error in the second
round), and the second round went on::

    eco: RSZ-0074 on the global routes, the round repairs on placement estimates
    eco: after repair, estimates (-placement)
    worst slack max 0.171
    worst slack min -0.076

That trial was stopped after the second round's repair to free the machine
for the next clean run (r19), which starts from commit 638146d.

Not run
=======

Nothing after the second slice round: no top, no sign-off and no own check
came from this run. Its slice took 54 minutes from RTL to GDS while other
jobs shared the machine.
