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
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set um     [$block getDbUnitsPerMicron]
set count  0

proc top_add_diode {block diode net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $diode antenna_slice_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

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
      top_add_diode $block $diode $net $x $y
      continue
    }

    # Outputs: a diode beside each standard-cell gate that the slice drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      top_add_diode $block $diode $net [$box xMax] [$box yMin]
    }
  }
}
utl::info FLW 940 "Placed $count antenna cells at the slice boundary"

detailed_placement
check_placement -verbose
global_connect
