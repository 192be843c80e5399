================================================================
r27: top clock distribution rebuilt on r26's placement and views
================================================================

The top's clock distribution was rebuilt from run r26's placed database
and slice views, and judged on its own clock report at the tree stage, at
global route and on the routed database with the extraction at sign-off's
capacitance. The build took r26's ``trb_top`` folder up to placement and
read r26's slice views, on 4 threads::

    make top-clocks top-clocks-routed top-eco top_SLICE_DEP= SLICE_VIEWS=<r26 build>/trb_slice/views NUM_CORES=4
    make top-clocks-routed TOP_CLOCKS_VARIANT=eco  top_SLICE_DEP= SLICE_VIEWS=... NUM_CORES=4
    make top-clocks-routed TOP_CLOCKS_VARIANT=eco4 top_SLICE_DEP= SLICE_VIEWS=...  NUM_CORES=4

The tree stage took 4 minutes, global and detailed routing with the routed
report 18, and the four repair rounds 30. Sign-off then judged the last
round's database in its timing groups alone, in 4 minutes::

    signoff run signoff/trb_top.toml --only timing -D build=build -D slice=<r26 build>/trb_slice/views -j 4 The r26 figures below are
r26's own databases read by the same report (``make top-clocks`` at the
tree stage, its ``eco4`` with that round's extraction when routed).

Cause
=====

r26 reached the slices' clock pins 2.51 ns after the port at slow, 0.40
ns/mm over the 6.3 mm path, with ``sg13g2_buf_16`` every 600 um. The same
chain on Metal5 extracted at 0.19 to 0.29 fF/um in this run's first route,
most of it coupling to the other trunks beside it. The tree builder moves a
column root to the middle of its sinks, which left clk_axi's last trunk net
1.5 mm long and unbuffered, so clk_axi, balanced to clk_core at the tree
stage (-0.019 ns), reached its registers 0.242 ns before clk_core once
routed. The column's way back to its root was 1.3 mm longer than a slice's
path, its last 0.9 mm unbuffered, so the balance at the tree stage did not
hold once routed. The slices' clock report gives late arrivals, which the
top compared with its own midpoints, 0.11 ns apart at slow. In the column,
the gated trees reached their registers up to 0.30 ns after the ungated
ones.

Fix
===

- Each trunk runs on ``sg13g2_inv_16`` every 700 um, whose chain the kit's
  Liberty and extraction rules put at 0.15 to 0.19 ns/mm at slow against
  0.21 to 0.25 ns/mm for ``sg13g2_buf_16`` at its best spacing (derivation
  in ``clock_trunk.tcl``). Clock nets above the leaves route on Metal5
  and TopMetal1, and the trunks take a spacing rule of 0.84 um after global
  routing.
- The trunks are laid after the column trees, to the roots where the tree
  builder put them. From the split, the column's way back is as long as a
  slice's path and has as many repeaters; clk_axi takes clk_core's column
  path. Delay cells leave each column early, and the split closes the
  rest.
- The slice's late arrivals are turned to midpoints with the derates of the
  views' own constraints, and the column's register range is centred on
  the slices'.
- Each clock gate and the register tree of the column get a pad, chosen
  to align their registers' means, and the SRAM branch gets one of the
  mean that the pads add, to keep the macros' designed offsets.
- The first repair round trims the pads, the delay lines and the SRAM
  branches' pads on its extraction, by swapping cells only.

Results
=======

The report's figures per stage follow, slow / fast in ns. Spread is over
every flip-flop of the clock, the slices' included; SRAM is the worst
distance of a top SRAM clock pin from its designed offset.

.. list-table:: Clock figures, r26 against r27
   :header-rows: 1

   * - Figure
     - r26 tree
     - r27 tree
     - r27 global route
     - r27 routed
     - r27 first round
     - r26 routed
     - r27 routed, last round
   * - Trunk, port to farthest slice pin
     - 2.129 / 0.922
     - 1.473 / 0.784
     - 1.209 / 0.725
     - 1.610 / 0.955
     - 1.591 / 0.944
     - 2.511 / 1.160
     - 1.591 / 0.944
   * - clk_core mean, top registers
     - 4.174 / 1.743
     - 3.523 / 1.575
     - 3.071 / 1.473
     - 3.701 / 1.722
     - 3.594 / 1.682
     - 4.682 / 2.087
     - 3.593 / 1.682
   * - clk_core spread
     - 0.382 / 0.183
     - 0.318 / 0.182
     - 0.457 / 0.233
     - 0.524 / 0.318
     - 0.489 / 0.313
     - 0.516 / 0.271
     - 0.489 / 0.313
   * - clk_bx spread
     - 0.699 / 0.328
     - 0.452 / 0.212
     - 0.483 / 0.228
     - 0.659 / 0.341
     - 0.650 / 0.337
     - 0.669 / 0.295
     - 0.650 / 0.337
   * - clk_axi spread
     - 0.033 / 0.015
     - 0.034 / 0.016
     - 0.041 / 0.020
     - 0.051 / 0.025
     - 0.044 / 0.022
     - 0.036 / 0.017
     - 0.044 / 0.022
   * - clk_axi against clk_core
     - -0.175 / -0.027
     - -0.001 / +0.037
     - +0.127 / +0.039
     - -0.193 / -0.042
     - +0.001 / +0.032
     - -0.242 / -0.080
     - +0.001 / +0.032
   * - SRAM, clk_core
     - -0.303 / -0.164
     - -0.233 / -0.134
     - -0.166 / -0.127
     - -0.302 / -0.167
     - -0.015 / -0.044
     - -0.006 / -0.003
     - -0.016 / -0.044
   * - SRAM, clk_bx
     - -0.162 / -0.078
     - -0.107 / -0.061
     - +0.013 / -0.024
     - -0.036 / -0.038
     - -0.030 / -0.034
     - -0.002 / +0.005
     - -0.030 / -0.034

r26's designed offsets are its own routed offsets, so its routed SRAM line
is zero by definition. The first round's trim read, at slow::

    eco: clk_core domains' means 0.207 ns apart at slow, 0.190 before the pads' trim
    eco: clk_bx domains' means 0.108 ns apart at slow, 0.201 before the pads' trim
    eco: clk_core column range -0.003 ns from the slices' at slow
    eco: clk_bx column range -0.000 ns from the slices' at slow
    eco: clk_axi mean +0.001 ns from clk_core's at slow
    eco: clk_core SRAM pins -0.012 ns from their designed offsets at slow
    eco: clk_bx SRAM pins -0.035 ns from their designed offsets at slow
    eco: 23 clock cells trimmed

The pads' trim left clk_core's domains further apart than it found them,
since a pad's next cell changes its delay by 0.1 to 0.3 ns.

Setup and hold of the top's own timing on each stage's parasitics
(``top-clocks``, ``top-grt``, ``top-clocks-routed``) follow, worst over
the clocks.

.. list-table:: Setup at slow and hold at fast (ns)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - r27 tree, after repair
     - +0.686
     - +0.032
   * - r27 global route, after repair
     - +0.108
     - +0.038
   * - r27 routed, before the rounds
     - +0.143
     - +0.001
   * - r27 first round
     - +0.170
     - -0.032 (clk_bx, 3 endpoints)
   * - r27 last round
     - +0.172
     - +0.034
   * - r27 sign-off, timing groups
     - +0.172
     - +0.034
   * - r26 sign-off
     - +0.234
     - +0.038

Sign-off's timing groups gave ``SIGNOFF PARTIAL`` with all eight passed
(parasitics, corners, electrical, slack, constrained, clocks, exceptions,
sdc). Its mean arrivals at slow, clk_core 3.593 ns, clk_axi 3.595 ns and
clk_bx 2.907 ns, and at fast, 1.682, 1.714 and 1.484 ns, equal the
report's to the picosecond; its clock skew over the top's registers is
0.469 ns (r26: 0.430 ns), its port skew 0.304 ns (0.169 ns) and its
clock-pin slew at typical 84 ps.

The worst setup path of r27 runs inside the column's register tree, from
``u_derandomizer.commit_ptr[0]`` to ``occupancy[9]``, whose capture clock
arrives 0.65 ns before its launch clock under the same domain pad.

What limits the figures
=======================

- The slices' own registers spread 0.314 ns on clk_core and 0.448 ns on
  clk_bx at slow (r26's views, midpoints), so clk_bx cannot meet 0.35 ns
  with these views, and clk_core's mean at the top's registers sits
  2.119 ns of slice insertion after the pins.
- The routed west branch reaches slices 0 and 1 0.12 to 0.20 ns after
  slices 2 and 3, against 3 ps at the tree stage, through coupling and
  the spacing rule's detours, and widens the slices' range by as much.
- The column's ungated register tree spreads 0.31 ns by itself once
  routed (0.14 ns at the tree stage), which a pad at its root cannot
  reach, and its worst setup path lies inside it.
- Global-route estimates take the platform's Metal5 capacitance
  (0.086 fF/um against 0.10 to 0.15 extracted) and read the trunks 0.4 ns
  fast; the tree stage and the extraction agree within 0.14 ns on the
  trunk.

What failed or was not run
==========================

- A spacing rule given to the trunks before global routing kept the
  global router in overflow for over 15 minutes until it was stopped
  (0.84 um) or ended it with GRT-0229 (0.42 um), and the tree builder's own
  rule on its root nets kept it in overflow for 35 minutes once clock nets
  were held to Metal5 and TopMetal1. The trunks take the rule after global
  routing, and the tree builder none.
- A buffer chain (``sg13g2_buf_16`` every 1,000 um) reached 2.02 ns with
  the rule and 2.21 ns without once routed, and pads on every leaf (601 on
  clk_core) were tried at the tree stage and dropped for the domain pads.
- Sign-off ran its timing groups only; its other checks (layout, DRC,
  LVS, power, IR drop, the benches), the views, the flat timing and the
  hand-off were not run on this build. The slices were not rebuilt here:
  every figure reads r26's slice views.
- Setup is 0.23 ns short of the release's aim of +0.40 ns.
