# ------------------------------------------------------------------------------
# layer_rc.tcl    Fitted wire parasitics for the repair of the routed top
# ------------------------------------------------------------------------------

# The platform's capacitances leave routed long nets 1.4 to 1.6 times short of
# the kit's extraction, Metal5 half, so a repair on them misses. The routed-
# database repair (eco.tcl) estimates with these instead; the stages before
# routing keep the platform's. The capacitances are fitted by
# scripts/fit_layer_rc.py to the slow-corner extraction (kit rules, 1.12 on
# capacitance) of the routed top of run r12, 11,537 nets of 20 um or more,
# median error 11.2%. Resistances stay the platform's; TopMetal1, which the
# platform leaves out, and the vias take the technology LEF's.

# Layers (resistance in kohm/um, capacitance in pF/um)
set_layer_rc -layer Metal1    -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2    -resistance 2.53519E-03 -capacitance 1.060E-04
set_layer_rc -layer Metal3    -resistance 1.54329E-03 -capacitance 2.146E-04
set_layer_rc -layer Metal4    -resistance 6.31424E-04 -capacitance 1.760E-04
set_layer_rc -layer Metal5    -resistance 6.84051E-04 -capacitance 2.167E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 6.58E-05

# Placement estimates
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.90E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.90E-04

# Vias (kohm)
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
