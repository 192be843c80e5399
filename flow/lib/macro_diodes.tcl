# ------------------------------------------------------------------------------
# macro_diodes.tcl    Antenna cells at the SRAM macros' pins
# ------------------------------------------------------------------------------

# The antenna rule counts a driver or a diode only from the metal layer that
# joins it to a gate. A net from the logic to a macro input climbs to Metal3
# or higher before it reaches the pin, and the macro's own wire behind the pin
# already takes a share of the limit, so the GDS can break the rule at a
# macro pin while check_antennas passes. macro_diodes puts an sg13g2_antennanp
# just outside the macro's halo, across from each input that a gate drives,
# and one beside each standard-cell gate that a macro output drives. Inputs
# held by a tie cell are left alone: the tie's own diffusion joins the net on
# Metal1, below every wire of the net. The caller legalizes the diodes
# (detailed_placement) and joins their supply pins (global_connect), and the
# global route's repair then sees them as loads.

# Adds one diode on net at (x, y) in DBU, named prefix_N
proc macro_diode_add {block net x y prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $master ${prefix}_$::macro_diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::macro_diode_count
}

# 1 when a tie cell drives net
proc macro_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# masters: macro cell names; prefix: instance name stem of the diodes
proc macro_diodes {masters prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width  [$master getWidth]
  set height [$master getHeight]
  set ::macro_diode_count 0
  set inputs 0
  set outputs 0
  set tied 0
  set nets {}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set keep [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[macro_diode_tied $net]} {
          incr tied
          continue
        }
        # Across from the pin, past the nearest edge and the halo
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
          [list [expr {$x - [$box xMin]}] west]  [list [expr {[$box xMax] - $x}] east]]
        switch [lindex [lsort -integer -index 0 $edges] 0 1] {
          south { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $keep - $height}] }
          north { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $keep}] }
          west  { set x [expr {[$box xMin] - $keep - $width}]; set y [expr {$y - $height / 2}] }
          east  { set x [expr {[$box xMax] + $keep}]; set y [expr {$y - $height / 2}] }
        }
        macro_diode_add $block $net $x $y $prefix
        incr inputs
        lappend nets $net
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          set cell [$gate getBBox]
          macro_diode_add $block $net [$cell xMax] [$cell yMin] $prefix
          incr outputs
        }
        lappend nets $net
      }
    }
  }

  # Loads per net after the diodes, for the repair that follows
  set worst 0
  set over 0
  foreach net [lsort -unique $nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set worst [expr {max($worst, $loads)}]
    if {$loads > 8} {
      incr over
    }
  }
  utl::info FLW 945 "Placed $::macro_diode_count antenna cells at the macros: $inputs at inputs,\
    $outputs at gates that outputs drive; $tied tied inputs without one"
  utl::info FLW 946 "Macro nets with diodes: [llength [lsort -unique $nets]], at most $worst loads,\
    $over with more than 8"
}
