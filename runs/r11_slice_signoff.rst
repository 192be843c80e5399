=============================================
r11: slice rebuilt to GDS, whole sign-off run
=============================================

The slice was rebuilt from synthesis to GDS from the RTL at RTL freeze
(commit 11d1356: the formatter's select register of run r08 and the macro
assertions that wait for the reset), with the ground straps of the east
strip over the rows, repair at 20% slew and capacitance headroom and a
setup margin of 0.05 ns. Commands, on 8 threads::

    make slice-finish          # 54 minutes from an empty build folder
    make slice-views           # three corners, one session each
    signoff run signoff/trb_slice.toml -j 6 --record

Layout
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (sign-off count)
     - 22,314, of which 12,415 logic cells
   * - Utilization (sign-off)
     - 68.4% of the rows outside the macros
   * - Antenna diodes
     - 225 on the global route and 54 after detailed routing; 0 violations
   * - Detailed-route and DRC violations
     - 0 and 0
   * - Wire length
     - 1,790 mm

Clock tree (``views/trb_slice_clocks.txt``)
===========================================

.. list-table:: Insertion delay at the flip-flops (mean, max) and skew
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - clk_core (3,457 flip-flops)
     - 2.015, 2.129, 0.272 ns
     - 1.317, 1.406, 0.210 ns
     - 0.923, 1.003, 0.173 ns
   * - clk_bx (129 flip-flops)
     - 1.234, 1.280, 0.063 ns
     - 0.804, 0.839, 0.048 ns
     - 0.565, 0.594, 0.039 ns

Sign-off
========

Verdict: ``SIGNOFF FAIL`` (12 minutes). 22 checks passed, among them equiv,
rtl, structure, crossings, placement, macros, routing, antenna, drc, lvs,
corners, parasitics, power, bench, coverage (98.2% lines, 98.2% branches) and
mutants (26 of 30, control 100%). gatesim now passes: the macro assertions
wait for the reset. The ground grid and IR drop pass, so the rows for grid,
gatesim, ir and record were taken off the open list.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow (func, mbist)
     - -0.975 ns, 32 of 7,593 endpoints, TNS -7.535 ns
   * - Setup, typical / fast
     - +1.653 / +2.492 ns
   * - Hold, worst (fast, shift)
     - +0.015 ns
   * - Power-virus power (typical)
     - 21.31 mW (clock 7.61, macros 7.37)
   * - Power-virus IR drop (static, over the slice's own pins)
     - 1.52 mV, 0.127%
   * - Clock skew / insertion (slow)
     - 0.271 ns / 1.968 ns
   * - Clock-pin slew
     - 176.8 ps at typical, one pin over 150 ps

Failed and open::

    fail setup/func/slow_1p08V_125C: -0.9746 ns, u_reader.head$_SDFFE_PN0P_/Q to
      u_formatter.pick_low[5]$_DFFE_PP_/D; 32 of 7593 endpoints miss
    fail slew/func/slow_1p08V_125C: 7 pins over; worst _18375_/A 2.755 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 29 pins over; worst input4647/X 380.6 fF
    fail clocks slew/func/typ_1p20V_25C: 176.79 ps (at most 150),
      u_reader.read_data[50]$_DFF_P_/CLK; 1 of 3586 pins over

The worst setup path runs through ``_18371_`` (sg13g2_nand4_1), which drives
155 fF with a 2.75 ns transition (2.2 ns of delay); it is one of the slew
misses. Repair at global route met slew and capacitance with the 20%
headroom, and the extracted wiring still exceeds it on these nets. The fix is
an ECO on the routed database (repair_design and repair_timing on the
extracted parasitics, then incremental routing); it was not run.

The BIST run's power against the power virus's (review item R6) was not
measured: the sign-off power check runs the workload run only.
