# ------------------------------------------------------------------------------
# trb_top.mbist.sdc    Memory BIST mode constraints of trb_top
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# The chip's clock generator aligns every rising edge of clk_axi with every
# second one of clk_core, so the two are timed as one family.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 0.522 [get_clocks clk_axi]
set_clock_uncertainty -hold  0.050 [get_clocks clk_axi]

# The chip may leave the clk_axi port up to 0.10 ns from the clk_core port
# (Monywa-TRB integration notes, section 4.1). Every path between the two
# clocks lies inside the block and none is in its timing model, so the block
# holds that skew itself: between them, setup takes the capturing clock's
# uncertainty and hold its 0.05 ns, each plus 0.10 ns.
set port_skew_axi 0.100
set_clock_uncertainty -setup [expr {0.522 + $port_skew_axi}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {0.261 + $port_skew_axi}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr {0.050 + $port_skew_axi}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold  [expr {0.050 + $port_skew_axi}] -from [get_clocks clk_axi] -to [get_clocks clk_core]

create_clock -name clk_bx -period 24.95 [get_ports clk_bx]
set_clock_uncertainty -setup 0.749 [get_clocks clk_bx]
set_clock_uncertainty -hold  0.050 [get_clocks clk_bx]

# ==============================================================================
# Mode
# ==============================================================================

# The March test runs at speed through the macros' BIST ports, with scan
# muxes and clock-gate test enables held off as in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Interface budgets (ns)
# ==============================================================================

array set budget {
  bx       8.7
  trg      13.7
  axi      8.7
  ro       3.5
  scan     2.61
  scan_bx  7.485
  scan_axi 5.217
}
array set port_clock {
  bx       clk_bx
  trg      clk_bx
  axi      clk_axi
  ro       clk_core
  scan     clk_core
  scan_bx  clk_bx
  scan_axi clk_axi
}

source constraints/trb_top.interface.sdc
source constraints/trb_top.crossings.sdc
