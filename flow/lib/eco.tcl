# ------------------------------------------------------------------------------
# eco.tcl    Timing and electrical repair of a routed database
# ------------------------------------------------------------------------------

# Runs in a variant of its own and reads the final database of the variant
# ECO_FROM. Writes 6_1_fill.odb and .sdc, from which the flow's report and
# GDS stages make the variant's 6_final files.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Timing before, on the corners' extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF).$corner.spef
}
puts "eco: before repair, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ==============================================================================
# Clock pins on trunk nets
# ==============================================================================

# A register that the tree builder hangs on a trunk net sees the trunk's
# slew. Such a clock pin moves to the nearest leaf buffer of its tree that
# still has room under the fanout limit, within 100 um (run r14 moved one
# 1 mm without that limit).
proc eco_leaf_buffers {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "clkbuf_leaf_*_$root" $name]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc eco_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set clock_slew  $::env(ECO_CLOCK_SLEW)
set fanout_max  8
set moved_pins  {}
set touched     {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew} {
    continue
  }
  set iterm  [sta::sta_to_db_pin $pin]
  set net    [$iterm getNet]
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]
  if {[string match "clkbuf_leaf_*" [$driver getName]]} {
    continue
  }
  if {![regexp {^clkbuf_[0-9_]+_(.*)$} [$driver getName] -> root]} {
    puts "eco: [get_full_name $pin] hangs on [$driver getName], left alone"
    continue
  }
  lassign [$iterm getAvgXY] -> x y
  set best ""
  set best_distance 1e30
  foreach leaf [eco_leaf_buffers $root] {
    set leaf_net [[$leaf findITerm X] getNet]
    if {[eco_sinks $leaf_net] >= $fanout_max} {
      continue
    }
    lassign [[$leaf findITerm X] getAvgXY] -> lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 100000} {
    puts "eco: no leaf with room near [get_full_name $pin]"
    continue
  }
  set leaf_net [[$best findITerm X] getNet]
  $iterm disconnect
  $iterm connect $leaf_net
  lappend moved_pins [get_full_name $pin]
  lappend touched $net $leaf_net
  puts [format "eco: %s from %s to %s (%.1f um)" [get_full_name $pin] [$net getName] \
    [$leaf_net getName] [expr {$best_distance / 1000.0}]]
}
puts "eco: [llength $moved_pins] clock pins moved to leaf buffers"

# ==============================================================================
# Repair
# ==============================================================================

# ECO_MODE repair judges every net on its global route with the fitted
# layer parasitics (LAYER_PARASITICS_FILE), since OpenROAD cannot estimate
# the nets it changes while the others keep extracted values. ECO_MODE hold
# repairs hold alone on the extraction: its delay cells sit beside their
# loads, so their new nets are short enough to go unestimated.
set mode $::env(ECO_MODE)
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ECO_ROUTE_TCL)
if {$mode eq "repair"} {
  global_route
  estimate_parasitics -global_routing
  puts "eco: before repair, global-route estimates"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Cells that the repair leaves alone keep their place; new and resized ones
# are legalized around them.
proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  lsort $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}

# Unchanged cells are held around each legalization
proc eco_legalize {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

if {$mode eq "repair"} {
  repair_design_helper
  global_route -start_incremental
  eco_legalize $before
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing_helper -setup

  # The estimates read hold up to 0.2 ns worse than the extraction, so hold
  # is repaired only where ECO_HOLD asks for it
  if {$::env(ECO_HOLD)} {
    repair_timing_helper -hold
  }
  global_route -start_incremental
  eco_legalize $before
  global_route -end_incremental
  check_placement -verbose

  estimate_parasitics -global_routing
  puts "eco: after repair, global-route estimates"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} else {
  repair_timing_helper -hold
  eco_legalize $before
  check_placement -verbose
  puts "eco: after hold repair, extracted"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3

  # Guides for the nets routed again
  global_route -allow_congestion
}

# A cell counts as changed when it is new, or its master, place or
# orientation differs from the routed database's
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_cell_state $inst]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

# ==============================================================================
# Routing
# ==============================================================================

# Every net on a changed cell or with other pins than before, and both clock
# nets of a moved pin, is routed again from scratch
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    lappend touched $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"

# The router keeps the wires of every other net
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ==============================================================================
# Results
# ==============================================================================

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
