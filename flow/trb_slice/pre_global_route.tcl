# ------------------------------------------------------------------------------
# pre_global_route.tcl    Slice routing layers and SRAM antenna cells
# ------------------------------------------------------------------------------

source flow/trb_slice/global_route.tcl

# ==============================================================================
# Antenna cells at the SRAM pins
# ==============================================================================

# A diode across from each driven SRAM input, in the pin channel's band of
# rows, and beside each read-data register (macro_diodes.tcl)
source flow/lib/macro_diodes.tcl
macro_diodes RM_IHPSG13_2P_512x32_c2_bm_bist antenna_sram

detailed_placement
check_placement -verbose
global_connect
