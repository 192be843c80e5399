# ------------------------------------------------------------------------------
# post_global_route.tcl    Antennas and the trunks' spacing after global route
# ------------------------------------------------------------------------------

source flow/trb_top/antennas.tcl
source flow/trb_top/clock_trunk.tcl
trunk_apply_rule
