# ------------------------------------------------------------------------------
# ir_geometry.tcl    Supply grid and macro outlines for drop maps
# ------------------------------------------------------------------------------

# openroad -no_init -no_splash -exit scripts/ir_geometry.tcl with
#   IR_GEOMETRY_DB   the level's final database (.odb)
#   IR_GEOMETRY_CSV  the table written
# One row a shape, coordinates in um:
#   die        the die outline
#   macro      a block instance, with its master
#   macro_pins the box around a block instance's signal pins
#   strap      a special wire of a supply net (layer, shape type)
#   feed       a block pin of a supply net on the highest layer it has pins on
#   cell       every other instance, with its master and class
#   terminals  how many instance terminals a supply net connects (count)

foreach name {IR_GEOMETRY_DB IR_GEOMETRY_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  input        $name is not set"
    exit 1
  }
}
if {![file exists $::env(IR_GEOMETRY_DB)]} {
  puts "FAIL  input        no database $::env(IR_GEOMETRY_DB)"
  exit 1
}
read_db $::env(IR_GEOMETRY_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(IR_GEOMETRY_CSV) w]
puts $out "kind,net,layer,name,master,class,count,xmin,ymin,xmax,ymax"

proc row {kind net layer name master class count box} {
  global out dbu
  set coordinates {"" "" "" ""}
  if {[llength $box] == 4} {
    set coordinates {}
    foreach value $box {
      lappend coordinates [format %.4f [expr {$value / $dbu}]]
    }
  }
  puts $out [join [concat [list $kind $net $layer $name $master $class $count] $coordinates] ,]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ==============================================================================
# Die and supply nets
# ==============================================================================

row die "" "" [$block getName] "" "" "" [corners [$block getDieArea]]

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {[llength $supplies] == 0} {
  puts "FAIL  input        no supply net in $::env(IR_GEOMETRY_DB)"
  exit 1
}

foreach net $supplies {
  set name [$net getName]

  # Straps
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      row strap $name [[$box getTechLayer] getName] "" "" [$box getWireShapeType] "" [corners $box]
    }
  }

  # Feed points
  set pins {}
  set top_level 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend pins [list [$layer getName] [$layer getRoutingLevel] [corners $box] [$port getName]]
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
  foreach pin $pins {
    lassign $pin layer level box port
    if {$level == $top_level} {
      row feed $name $layer $port "" "" "" $box
    }
  }

  # Terminals
  set terminals 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      incr terminals
    }
  }
  row terminals $name "" "" "" "" $terminals {}
}

# ==============================================================================
# Instances
# ==============================================================================

set physical    {sg13g2_fill_* sg13g2_decap_*}
set clock_gates {sg13g2_lgcp_* sg13g2_slgcp_*}
set ties        {sg13g2_tiehi sg13g2_tielo}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A cell that is no register but has a signal pin on a net marked CLOCK
# belongs to the clock tree, as in scripts/cell_classes.tcl
foreach inst [$block getInsts] {
  set cell   [$inst getMaster]
  set master [$cell getName]
  set name   [$inst getName]
  set box    [corners [$inst getBBox]]

  if {[$cell isBlock]} {
    row macro "" "" $name $master macro "" $box
    set signal {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin dx] == 0 && [$pin dy] == 0} {
        continue
      }
      if {$signal eq ""} {
        set signal [corners $pin]
      } else {
        lassign $signal x1 y1 x2 y2
        set signal [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
          [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
      }
    }
    if {$signal ne ""} {
      row macro_pins "" "" $name $master macro "" $signal
    }
    continue
  }

  set kind [$cell getType]
  if {[$cell isFiller] || [matches $master $physical] || $kind in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set class physical
  } elseif {$kind eq "CORE_ANTENNACELL"} {
    set class antenna
  } elseif {[matches $master $ties]} {
    set class tie
  } elseif {[matches $master $clock_gates]} {
    set class clock
  } elseif {[$cell isSequential]} {
    set class register
  } else {
    set class logic
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set class clock
        break
      }
    }
  }
  row cell "" "" $name $master $class "" $box
}

close $out
puts "GEOMETRY  [llength $supplies] supply nets, [llength [$block getInsts]] instances to $::env(IR_GEOMETRY_CSV)"
