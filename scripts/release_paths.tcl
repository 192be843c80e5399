# ------------------------------------------------------------------------------
# release_paths.tcl    Worst paths of one level, mode and corner
# ------------------------------------------------------------------------------

# Run from the project's root in sta, one session for each mode and corner.
# The report gives input pins, so that each stage splits into its wire and
# its cell; scripts/release_paths.py reads it.
set level   $::env(PATHS_LEVEL)
set mode    $::env(PATHS_MODE)
set corner  $::env(PATHS_CORNER)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ==============================================================================
# Libraries and netlist
# ==============================================================================

switch $corner {
  slow    { set cells slow_1p08V_125C; set macro slow_1p08V_125C; set side max }
  fast    { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C; set side min }
  default { error "unknown corner $corner" }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro.lib
if {$level eq "trb_top"} {
  read_liberty $::env(PATHS_SLICE_LIB)
}
read_verilog $::env(PATHS_NETLIST)
link_design $level
read_spef $::env(PATHS_SPEF)

# ==============================================================================
# Constraints and paths
# ==============================================================================

set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  puts "PATHS $level $mode $corner FAIL  parasitics not fully annotated"
  puts $annotation
  exit 1
}

puts "PATHS $level $mode $corner $side"
puts "  netlist $::env(PATHS_NETLIST)"
puts "  spef    $::env(PATHS_SPEF)"
report_checks -path_delay $side -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 4
puts "PATHS END"
