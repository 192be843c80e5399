# ------------------------------------------------------------------------------
# abstract.tcl    Slice timing view for one corner, and its LEF
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner   $::env(ABSTRACT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Cell and macro Liberty names of each corner (the macros' fast corner is -55 C)
switch $corner {
  slow { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C;   set macro typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$macro.lib
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl

# The placed database has estimates and ideal clocks, the routed one its
# extracted SPEF and the built tree
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The model would count the SDC's driving cells into every arc, the clock's
# too, and so give the top about 25 ps of optimistic hold. The top drives
# the ports itself.
set_input_transition 0 [all_inputs]

# The top adds the clock's source latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_DIR)/trb_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/trb_slice.lef
}
