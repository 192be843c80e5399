# ------------------------------------------------------------------------------
# global_route.tcl    Top routing layers, repeaters and slice antenna cells
# ------------------------------------------------------------------------------

# ==============================================================================
# Layers
# ==============================================================================

source flow/trb_top/route_layers.tcl

# ==============================================================================
# Repeaters on long nets at the slices
# ==============================================================================

source flow/trb_top/long_nets.tcl

# ==============================================================================
# Antenna cells at the slice boundary
# ==============================================================================

# The slice's abstract has no antenna values, so a net that crosses its edge
# can break the rule in the GDS while check_antennas passes. Every slice input
# gets a diode beside its pin, and every gate that a slice drives one beside
# the gate.
source flow/lib/macro_diodes.tcl
set block  [ord::get_db_block]
set um     [$block getDbUnitsPerMicron]
set ::macro_diode_count 0

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "trb_slice"} {
    continue
  }
  set edge [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs: a diode just outside the slice, across from the pin and past
    # the keep-out rows along its north and south edges
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {$x <= [$edge xMin] + 2 * $um ? [$edge xMin] - 3 * $um : $x}]
      set x [expr {$x >= [$edge xMax] - 2 * $um ? [$edge xMax] + 1 * $um : $x}]
      set y [expr {$y <= [$edge yMin] + 2 * $um ? [$edge yMin] - 12 * $um : $y}]
      set y [expr {$y >= [$edge yMax] - 2 * $um ? [$edge yMax] + 8 * $um : $y}]
      macro_diode_add $block $net $x $y antenna_slice
      continue
    }

    # Outputs: a diode beside each standard-cell gate that the slice drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      macro_diode_add $block $net [$box xMax] [$box yMin] antenna_slice
    }
  }
}
utl::info FLW 940 "Placed $::macro_diode_count antenna cells at the slice boundary"

# ==============================================================================
# Antenna cells at the SRAM pins
# ==============================================================================

# A diode across from each driven input of the algorithm and bank macros, and
# beside each gate that their outputs drive (macro_diodes.tcl)
macro_diodes {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} antenna_sram

detailed_placement
check_placement -verbose
global_connect
