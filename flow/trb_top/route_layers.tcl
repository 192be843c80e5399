# ------------------------------------------------------------------------------
# route_layers.tcl    Top routing layers and global-route capacity
# ------------------------------------------------------------------------------

# Set only here, since the placer reads them too. Every wire between the
# column and a slice runs in a 40 um channel on Metal3 and Metal5, so those
# keep most of their tracks; Metal2 stays freer for pin access in the column.
# Clock nets above the leaves, the trunks among them, run on Metal5 and
# TopMetal1 alone (clock_trunk.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2    0.5
set_global_routing_layer_adjustment Metal3    0.25
set_global_routing_layer_adjustment Metal4    0.1
set_global_routing_layer_adjustment Metal5    0.1
set_global_routing_layer_adjustment TopMetal1 0.1
