# ------------------------------------------------------------------------------
# eco_ir.tcl    Top links, straps and clock spreading at IR hot spots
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

# Bins of the column's strap pitch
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

# The top's clock buffers all stay. Its column registers face the SRAMs,
# whose clocks come early by design, so a moved buffer moves a register's
# clock against an SRAM's: in run r36, moving clkbuf_sram_clk_core_column
# 27 um took setup at derandomizer bank 1's A_MEN from +0.488 to +0.361 ns,
# and with the trunk, root and SRAM buffers kept, moving
# clkbuf_5_5__f_clk_core_column_regs 39 um cut its net from 0.328 to 0.128 pF,
# brought wr_ptr[4]'s clock 0.19 ns earlier and took hold at bank 1 from
# +0.159 to -0.035 ns at fast.
set moved [eco_ir_spread_clock_buffers $all_spots $::env(ECOIR_CLOCK_GAP) $::env(ECOIR_CLOCK_REACH) {*}]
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
# Links
# ==============================================================================

# The taps sit on the north and south edges, so a hot spot draws its current
# along the north-south straps above and below it. Within ECOIR_LINK_REACH um
# of a hot spot in x, over the whole height, each TopMetal1 strap of the rail
# that stops short of the next TopMetal2 strap is stretched over it.
set die   [$block getDieArea]
set reach [expr {round($::env(ECOIR_LINK_REACH) * $dbu)}]
set bands [dict create]
dict for {net found} $spots {
  dict set bands $net {}
  foreach spot $found {
    lassign $spot x0 y0 x1 y1
    dict lappend bands $net [list [expr {max([$die xMin], $x0 - $reach)}] [$die yMin] \
      [expr {min([$die xMax], $x1 + $reach)}] [$die yMax]]
  }
}

set regions {}
foreach spot $all_spots {
  lassign $spot x0 y0 x1 y1
  lappend regions [list [expr {$x0 - 10 * $dbu}] [expr {$y0 - 60 * $dbu}] [expr {$x1 + 10 * $dbu}] [expr {$y1 + 60 * $dbu}]]
}
eco_ir_collect_shapes {Metal2 Metal3 Metal4 Metal5 TopMetal1} [concat $regions {*}[dict values $bands]]

set link_count 0
dict for {name found} $bands {
  set params [dict create layer TopMetal1 above TopMetal2 gap $::env(ECOIR_LINK_GAP) spacing 1.7]
  set added [eco_ir_link_straps [$block findNet $name] $found $params]
  puts "eco_ir: $name $added links"
  incr link_count $added
}

# ==============================================================================
# Straps
# ==============================================================================

# A TopMetal1 strap over each hot spot where TopMetal1 is free of signal
# wires, joined by TopVia2 to the nearest TopMetal2 strap of the rail, with
# stacks down to the Metal1 rails where Metal2 to Metal5 are free
set stacks {}
foreach {size offsets} {4000 {0} 2200 {0 -0.9 0.9}} {
  set stack [eco_ir_grid_stack $size 6]
  if {$stack eq ""} {
    continue
  }
  foreach offset $offsets {
    lappend stacks [list [expr {$size / 1000.0}] $stack $offset]
  }
}
set feed ""
foreach via [$block getVias] {
  if {[string match "via6_7_4000_8000_*" [$via getName]]} {
    set feed [$via getName]
  }
}
if {$feed eq ""} {
  utl::error FLW 966 "The grid has no TopVia2 for a 4 um strap"
}

set params [dict create layer TopMetal1 width 4.0 above TopMetal2 via $feed reach 60.0 step 0.48 \
  spacing 1.7 clearance 0.3 checked {Metal2 Metal3 Metal4 Metal5} stacks $stacks]
set strap_count 0
set stack_count 0
dict for {name found} $spots {
  set net [$block findNet $name]
  foreach spot $found {
    set added [eco_ir_add_strap $net $spot $params]
    lassign $spot x0 y0
    if {$added eq ""} {
      puts [format "eco_ir: %s hot spot at %.1f %.1f, no strap" $name \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      continue
    }
    lassign $added x count
    puts [format "eco_ir: %s hot spot at %.1f %.1f, strap at %.2f with %d stacks" $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x) / $dbu}] $count]
    incr strap_count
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

puts "eco_ir: $link_count links, $strap_count straps with $stack_count stacks, [llength $moved] clock buffers moved,\
  [llength $nets] nets routed again"

# ==============================================================================
# Results
# ==============================================================================

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
