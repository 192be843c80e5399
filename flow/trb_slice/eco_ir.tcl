# ------------------------------------------------------------------------------
# eco_ir.tcl    Slice straps and clock spreading over IR hot spots
# ------------------------------------------------------------------------------

# Runs in a variant of its own and reads the signed-off database of the
# variant ECOIR_FROM. Writes 6_1_fill.odb and .sdc, from which the flow's
# report and GDS stages make the variant's 6_final files.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECOIR_LIB)
load_design ../$::env(ECOIR_FROM)/6_final.odb ../$::env(ECOIR_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Timing before, on the signed-off database's extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECOIR_SPEF).$corner.spef
}
puts "eco_ir: before, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ==============================================================================
# Hot spots
# ==============================================================================

# Bins of one strap pitch hold one strap of each rail
set supplies [dict create {*}$::env(PWR_NETS_VOLTAGES) {*}$::env(GND_NETS_VOLTAGES)]
set spots [dict create]
set all_spots {}
dict for {net nominal} $supplies {
  set found [eco_ir_hot_spots $::env(ECOIR_VOLTAGES)/$net.voltage.csv $nominal \
    $::env(ECOIR_BIN) $::env(ECOIR_SHARE) $::env(ECOIR_SPOTS)]
  dict set spots $net $found
  lappend all_spots {*}$found
  foreach spot $found {
    lassign $spot x0 y0 x1 y1 drop x y
    puts [format "eco_ir: %s hot spot %.1f %.1f to %.1f %.1f, %.3f mV at %.2f %.2f" $net \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y1) / $dbu}] $drop [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# ==============================================================================
# Clock buffers
# ==============================================================================

source $::env(FASTROUTE_TCL)
source $::env(ECOIR_ROUTE_TCL)
global_route -start_incremental

set moved [eco_ir_spread_clock_buffers $all_spots $::env(ECOIR_CLOCK_GAP) $::env(ECOIR_CLOCK_REACH) {}]
eco_ir_write_except $moved $::env(RESULTS_DIR)/frozen_except.toml
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ==============================================================================
# Straps
# ==============================================================================

# TopMetal1 fingers along the hot rails from the rail's own straps, each
# with stacks down to the rail where Metal2 to Metal5 are free. Metal5
# carries the buses and gets only the stacks' pads, and TopMetal1 carries no
# signal here. A finger is 2 um high, so that fingers of both rails on
# neighbouring rows keep their spacing.
set regions {}
foreach spot $all_spots {
  lassign $spot x0 y0 x1 y1
  lappend regions [list [expr {$x0 - 60 * $dbu}] [expr {$y0 - 10 * $dbu}] [expr {$x1 + 60 * $dbu}] [expr {$y1 + 10 * $dbu}]]
}
eco_ir_collect_shapes {Metal2 Metal3 Metal4 Metal5 TopMetal1} $regions

set stacks {}
foreach size {4000 2200 1270} {
  set stack [eco_ir_grid_stack $size 6]
  if {$stack ne ""} {
    lappend stacks [list [expr {$size / 1000.0}] $stack]
  }
}

set params [dict create layer TopMetal1 height 2.0 reach 50.4 apart 2.5 most 6 spacing 1.7 \
  clearance 0.3 step 0.48 checked {Metal2 Metal3 Metal4 Metal5} stacks $stacks]
set finger_count 0
set stack_count  0
dict for {name found} $spots {
  set net [$block findNet $name]
  foreach spot $found {
    lassign [eco_ir_add_fingers $net $spot $params] fingers count
    lassign $spot x0 y0
    puts [format "eco_ir: %s hot spot at %.1f %.1f, %d fingers with %d stacks" $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $fingers $count]
    incr finger_count $fingers
    incr stack_count $count
  }
}

# ==============================================================================
# Routing
# ==============================================================================

eco_ir_route $nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco_ir: $finger_count fingers with $stack_count stacks, [llength $moved] clock buffers moved,\
  [llength $nets] nets routed again"

# ==============================================================================
# Results
# ==============================================================================

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
