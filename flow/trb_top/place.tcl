# ------------------------------------------------------------------------------
# place.tcl    Setup repair on the legal top placement
# ------------------------------------------------------------------------------

source flow/lib/register_ties.tcl

# Setup only: with ideal clocks, hold misses are not yet real and are repaired
# after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
