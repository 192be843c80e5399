# ------------------------------------------------------------------------------
# clock_rc.tcl    Clock wire parasitics for the estimates before routing
# ------------------------------------------------------------------------------

# The platform's clock wire (2.49 ohm/um) stands for short nets low in the
# stack. The trunks and the column's inner tree run on Metal5 and TopMetal1
# (route_layers.tcl), at the kit's 0.44 ohm/um with a via stack at each
# end, which routed trunk nets read as 0.64 ohm/um over a stage. Their
# capacitance lies between the trunk's spaced wire and the dense leaves
# (0.15 fF/um), scaled at each corner as sign-off scales the extraction.
set_wire_rc -clock -corner slow -resistance 6.4e-4 -capacitance 1.68e-4
set_wire_rc -clock -corner fast -resistance 6.4e-4 -capacitance 1.32e-4
