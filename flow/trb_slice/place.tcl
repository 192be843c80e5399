# ------------------------------------------------------------------------------
# place.tcl    Setup repair on the legalized slice placement
# ------------------------------------------------------------------------------

source flow/lib/register_ties.tcl

# The fanout repair before legalization builds its trees from the smallest
# buffer, so setup is repaired here, on both corners, before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Buffers from the repairs above join the supply nets too
global_connect
