# ------------------------------------------------------------------------------
# extract.tcl    Corner parasitics and timing of a routed database
# ------------------------------------------------------------------------------

# Extraction rewrites the database's wires in a form that the detailed
# router refuses (DRT-1010), so it runs in a session of its own and the
# database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) $::env(EXTRACT_SDC)
set_propagated_clock [all_clocks]

# The kit's rules are nominal. Each corner's capacitance is the extracted
# one times its factor in ECO_CAP_FACTORS. adjust_rc scales the extracted
# values, not the last adjusted ones, so each factor is given as it stands.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)

foreach {corner factor} $::env(ECO_CAP_FACTORS) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_SPEF).$corner.spef
  read_spef -corner $corner $::env(EXTRACT_SPEF).$corner.spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
