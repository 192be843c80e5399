# ------------------------------------------------------------------------------
# parasitics.tcl    Parasitics of one top stage for its reports
# ------------------------------------------------------------------------------

# Placement and global-route estimates up to global routing. A routed stage
# is read with its extraction at each corner (TOP_SPEF.<corner>.spef, from
# flow/lib/extract.tcl) where TOP_SPEF is given, else with the flow's
# nominal SPEF at both corners, which only the clock report refuses.
proc top_stage_parasitics {stage {nominal_allowed 1}} {
  switch -glob $stage {
    3_* - 4_* {
      source flow/trb_top/clock_rc.tcl
      estimate_parasitics -placement
      return "placement estimate"
    }
    5_1_* {
      estimate_parasitics -global_routing
      return "global-route estimate"
    }
  }
  if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      set spef $::env(TOP_SPEF).$corner.spef
      if {![file exists $spef]} {
        utl::error FLW 971 "No extraction $spef"
      }
      read_spef -corner $corner $spef
    }
    return "extraction [file tail $::env(TOP_SPEF)].<corner>.spef"
  }
  if {!$nominal_allowed} {
    utl::error FLW 970 "Stage $stage is read with its extraction only: set TOP_SPEF"
  }
  read_spef $::env(RESULTS_DIR)/6_final.spef
  return "nominal extraction 6_final.spef"
}
