# ------------------------------------------------------------------------------
# handoff_sdc.tcl    Constraints of one mode, resolved on the routed block
# ------------------------------------------------------------------------------

# Run from the project's root in sta. The mode's SDC places each port budget
# at the mean clock arrival of the registers, which it finds with a helper of
# the sign-off tool. The hand-off copy is written after it has been read, on
# the flat block with its extraction, so that it needs neither the helper nor
# the other constraint files.
set mode $::env(HANDOFF_MODE)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_SLICE_NETLIST)
link_design trb_top
read_spef $::env(HANDOFF_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(HANDOFF_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/trb_top.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
  set count($command) [regexp -all -line "^$command\\s" $text]
}
if {$count(create_clock) == 0 || $count(set_input_delay) == 0 || $count(set_output_delay) == 0} {
  error "the written constraints lack clocks or port delays"
}
puts [format "SDC  %-5s %d clocks, %d input and %d output delays, %d case settings, slow corner's mean arrivals" \
  $mode $count(create_clock) $count(set_input_delay) $count(set_output_delay) $count(set_case_analysis)]
