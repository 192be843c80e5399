# ------------------------------------------------------------------------------
# pdn.tcl    Top grid over the column, channels and slices
# ------------------------------------------------------------------------------

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Geometry
# ==============================================================================

set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set column $::env(TOP_COLUMN)
set pitch  $::env(TOP_PITCH)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trb_slice"} {
    set slice_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}

# ==============================================================================
# Standard-cell grid
# ==============================================================================

# Offsets give the centre of the first strap of a pair
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries all north-south current: straps across the column, a
# wide pair in each channel beside a slice, and stubs in the strips above and
# below the slices that the slices cut off the full-height straps.
set column_straps [expr {int(($column - 30.0) / 50.4)}]
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 20.0 \
  -number_of_straps $column_straps

set channel [expr {$column + $slice_width}]
set channel_width [expr {$pitch - $slice_width}]
add_pdn_stripe -grid top -layer TopMetal1 -width 14.0 -spacing 4.0 -pitch $pitch \
  -offset [expr {$channel + ($channel_width - 32.0) / 2 + 7.0}] -number_of_straps 4

set stub_pitch [expr {round($pitch / 11.0 / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $stub_pitch \
  -offset [expr {$column + 20.0}] -number_of_straps [expr {4 * 11}]

# TopMetal2 runs east-west over everything and carries no signal. The
# outermost pairs lie wholly in the strips above and below the slices, where
# the taps and the stubs meet them. The straps of a pair are 8 um wide and
# run the block's width side by side, so the kit's rule for lines over 5 um
# wide with a parallel run over 50 um (TM2.bR) sets their spacing at 5 um.
set pairs [expr {int(($height - 48.0) / 48.0) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 48.0 -offset 6.0 \
  -number_of_straps $pairs
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 48.0 \
  -offset [expr {floor(($height - 20.0) / 4.0) * 4.0 - 2.0}] -number_of_straps 1

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM grid
# ==============================================================================

# Metal5 crosses the macros' Metal4 supply pins. The macro grid takes
# TopMetal1 over the macro from the core grid, so it repeats the column straps.
define_pdn_grid -macro -name sram -voltage_domains CORE -halo 2.0 \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# ==============================================================================
# Slice grid
# ==============================================================================

# The slice exports its grid as TopMetal1 straps: join them from above only
define_pdn_grid -macro -name slice -voltage_domains CORE -cells trb_slice
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
