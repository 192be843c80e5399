# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed top for one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses a level up.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner [string tolower $::env(TOP_CORNER)]
set views  $::env(TOP_VIEWS)
set design $::env(DESIGN_NAME)

# The corner's extraction where the repair wrote one, else the flow's
set spef $::env(RESULTS_DIR)/6_eco_after.$corner.spef
if {![file exists $spef]} {
  set spef $::env(RESULTS_DIR)/6_final.spef
}
read_spef $spef
set_propagated_clock [all_clocks]

# The level above adds the clock's source latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/${design}_$corner.lib

# ==============================================================================
# Views that do not depend on the corner
# ==============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$design.spef
}
