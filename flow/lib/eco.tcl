# ------------------------------------------------------------------------------
# eco.tcl    Timing and electrical repair of a routed database
# ------------------------------------------------------------------------------

# Runs in a variant of its own and reads the final database of the variant
# ECO_FROM. Writes 6_1_fill.odb and .sdc, from which the flow's report and
# GDS stages make the variant's 6_final files.
source $::env(SCRIPTS_DIR)/load.tcl

# ==============================================================================
# Input hold budget shift
# ==============================================================================

# Flat timing reads a port budget from the mean clock arrival over every
# register, the slices' included; the top's own timing reads it from the mean
# over the top's registers alone. At the fast corner the slices' registers
# are clocked up to 0.155 ns before the top's (run r20, tree stage), so an
# input's hold path that the top reads as met by 14 ps failed flat timing by
# 19 ps. With ECO_INPUT_HOLD_SHIFT (ns), the round repairs hold on a copy of
# the constraints whose minimum input delays are that much earlier; the
# written constraints keep the original budgets.
proc eco_shift_input_min {text shift} {
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^set_input_delay (-?[0-9.]+) (.* -min .*)$} $line -> value rest]} {
      set line [format "set_input_delay %.6f %s" [expr {$value + $shift}] $rest]
    }
    lappend lines $line
  }
  return [join $lines \n]
}

proc eco_shifted_sdc {from to shift} {
  set in [open $from]
  set text [read $in]
  close $in
  set shifted [eco_shift_input_min $text $shift]
  set count 0
  foreach a [split $text \n] b [split $shifted \n] {
    if {$a ne $b} {
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no minimum input delay in $from to shift"
  }
  set out [open $to w]
  puts -nonewline $out $shifted
  close $out
  puts "eco: $count minimum input delays moved by [format %+.3f $shift] ns"
}

set input_hold_shift 0.0
if {[info exists ::env(ECO_INPUT_HOLD_SHIFT)] && $::env(ECO_INPUT_HOLD_SHIFT) ne ""} {
  set input_hold_shift $::env(ECO_INPUT_HOLD_SHIFT)
}
if {$input_hold_shift != 0.0} {
  eco_shifted_sdc $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_eco_shifted.sdc [expr {-$input_hold_shift}]
  load_design ../$::env(ECO_FROM)/6_final.odb 6_eco_shifted.sdc
} else {
  load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Cells that the level's repairs leave out (ECO_DONT_USE, separated by
# commas): without them the slice's first round of run r27 put sg13g2_buf_1
# on rerouted nets of up to 0.36 pF against its 0.30 pF limit
if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
  set_dont_use [split $::env(ECO_DONT_USE) ,]
}

# The delay cells serve hold repair alone. Run r28's first slice round built
# the test-mode tree to the clock gate clones with sg13g2_dlygate4sd3_1 as a
# fan-out buffer (1.3 ns a stage at slow).
set ::delay_cells [get_lib_cells */sg13g2_dlygate4sd*]
proc eco_repair_design {} {
  set_dont_use $::delay_cells
  repair_design_helper
  unset_dont_use $::delay_cells
}

# Timing before, on the corners' extraction
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF).$corner.spef
}
puts "eco: before repair, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Nets with extraction at the start, against which each repair step of the
# hold and setup rounds is checked
source $::env(ECO_FLOW_DIR)/lib/eco_extraction.tcl
eco_extraction_start

# The level's clock trims on the extraction, ahead of the repair. The
# script lists the cells that it changes in eco_changed_cells, which are
# legalized with the repair's.
set ::eco_changed_cells {}
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}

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
set new_buffers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew} {
    continue
  }
  set iterm  [sta::sta_to_db_pin $pin]
  set net    [$iterm getNet]
  set output [$net getFirstOutput]
  # A spare flip-flop is dont_touch, and its clock pin stays on its leaf
  if {[[$iterm getInst] isDoNotTouch]} {
    puts "eco: [get_full_name $pin] is dont_touch, left alone"
    continue
  }
  if {$output eq "NULL"} {
    continue
  }
  set driver [$output getInst]

  # A pin on a leaf stays there, and a leaf weaker than sg13g2_buf_8 is
  # upsized to it
  if {[string match "clkbuf_leaf_*" [$driver getName]]} {
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend touched $net
      puts "eco: [$driver getName] from $master to sg13g2_buf_8 for [get_full_name $pin]"
    }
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
  # A register far out on an inner net with no leaf nearby gets a clock
  # buffer of its own beside it, so the long wire ends on a buffer input
  if {$best eq "" || $best_distance > 100000} {
    set register [$iterm getInst]
    if {[[$register getMaster] isBlock]} {
      puts "eco: no leaf with room near [get_full_name $pin]"
      continue
    }
    set number 0
    while {[$block findInst eco_clkbuf_$number] ne "NULL"} {
      incr number
    }
    set name   eco_clkbuf_$number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    lassign [$register getLocation] rx ry
    $buffer setLocation $rx $ry
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    lappend moved_pins [get_full_name $pin]
    lappend new_buffers $name
    lappend touched $net $branch
    puts "eco: [get_full_name $pin] on its own buffer $name, from [$net getName]"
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
puts "eco: [llength $moved_pins] clock pins moved to leaf buffers or given their own"

# ==============================================================================
# Memory input pins at the end of long nets
# ==============================================================================

# The kit's SRAM inputs allow 0.5952 ns of slew against the cells' 2.5 ns.
# In run r35 one sg13g2_buf_4 in the top's logic drove the address bits of
# both algorithm-buffer macros 420 to 500 um north (0.27 pF): 0.45 ns left
# the buffer and 0.66 ns reached the pins. repair_design on the extraction
# leaves such a net as it is, since it judges the buffers that it would
# insert on wire-load models without the wire (EST-0027), and the placement
# estimates had read the net as met. With ECO_MACRO_PIN_SLEW (ns), each
# input pin of a cell that matches ECO_MACRO_PIN_MASTERS whose extracted
# slew exceeds it moves, with the other such pins of its net, to a new
# ECO_MACRO_PIN_BUFFER placed at their centroid and legalized with the
# round's other new cells. The long wire then ends on the buffer's input.
proc eco_macro_pin_buffers {block} {
  set limit   $::env(ECO_MACRO_PIN_SLEW)
  set master  [[ord::get_db] findMaster $::env(ECO_MACRO_PIN_BUFFER)]
  if {$master eq "NULL"} {
    error "eco: no master $::env(ECO_MACRO_PIN_BUFFER)"
  }
  set macros [get_cells -filter "ref_name =~ $::env(ECO_MACRO_PIN_MASTERS)" *]
  if {[llength $macros] == 0} {
    error "eco: no cell matches $::env(ECO_MACRO_PIN_MASTERS)"
  }
  set over [dict create]
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net   [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      dict lappend over [$net getName] [list $iterm [get_full_name $pin] $slew]
    }
  }
  set added {}
  set nets  {}
  dict for {name pins} $over {
    set net [$block findNet $name]
    set number 0
    while {[$block findInst eco_pinbuf_$number] ne "NULL"} {
      incr number
    }
    set buffer_name eco_pinbuf_$number
    set sx 0
    set sy 0
    foreach entry $pins {
      lassign [[lindex $entry 0] getAvgXY] -> x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    $buffer setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach entry $pins {
      lassign $entry iterm pin_name slew
      $iterm disconnect
      $iterm connect $branch
      puts [format "eco: %s at %.3f ns from %s to %s" $pin_name $slew $name $buffer_name]
    }
    lappend added $buffer_name
    lappend nets $net $branch
  }
  puts "eco: [llength $added] buffers for memory pins over [format %.3f $limit] ns"
  list $added $nets
}

# Drivers within ECO_CAP_MARGIN (a fraction of the limit) of their
# capacitance limit on the extraction, each swapped for the next drive
# strength of its cell (sg13g2_sdfrbpq_1 to _2), which keeps its pins; the
# round legalizes and routes it again as a changed cell. A driver without a
# stronger cell is listed and left. The margin covers what the round's own
# routing adds: run r60's top round left u_algo_reader.read_data[10] from
# 295 fF on its extraction to 301.8 fF at sign-off against 300, after
# rerouting the nets around the cells that it had changed.
proc eco_upsize_drivers {block} {
  set margin 0.0
  if {[info exists ::env(ECO_CAP_MARGIN)] && $::env(ECO_CAP_MARGIN) ne ""} {
    set margin $::env(ECO_CAP_MARGIN)
  }
  # The pins come sorted by slack; those within the margin of a limit up to
  # 1.2 pF lie among the first 2000
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 2000 -digits 4
  set text [sta::redirect_string_end]
  set count 0
  set read 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            [string trim $line] -> name limit cap slack verdict]} {
      continue
    }
    incr read
    if {$cap <= $limit * (1.0 - $margin)} {
      continue
    }
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      if {[llength [get_ports -quiet $name]] == 1} {
        puts "eco: port $name within the margin of its capacitance limit, left"
        continue
      }
      error "eco: capacitance check $name is not one pin"
    }
    set inst   [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
      puts "eco: $name within the margin of its capacitance limit, $master has no size to step from"
      continue
    }
    set bigger ""
    foreach step {1 2 3 4 6 8 12 16} {
      set candidate [[ord::get_db] findMaster $stem[expr {$size + $step}]]
      if {$candidate ne "NULL"} {
        set bigger $candidate
        break
      }
    }
    if {$bigger eq ""} {
      puts "eco: $name within the margin of its capacitance limit, no cell stronger than $master"
      continue
    }
    $inst swapMaster $bigger
    puts [format "eco: %s at %.1f fF against %.1f, %s to %s" $name [expr {$cap * 1000}] \
            [expr {$limit * 1000}] $master [$bigger getName]]
    incr count
  }
  if {$read == 0} {
    error "eco: no capacitance check read from report_check_types"
  }
  puts "eco: $count drivers within [expr {$margin * 100}]% of their capacitance limit resized"
}

# Only outside the setup rounds: a setup round sizes on the extraction, and
# it must see every net's extracted wires.
if {[info exists ::env(ECO_MACRO_PIN_SLEW)] && $::env(ECO_MACRO_PIN_SLEW) ne ""
    && $::env(ECO_MODE) ne "setup"} {
  lassign [eco_macro_pin_buffers $block] added nets
  set new_buffers [concat $new_buffers $added]
  set touched [concat $touched $nets]
}

# ==============================================================================
# Repair
# ==============================================================================

# ECO_MODE repair judges every net on its global route with the fitted
# layer parasitics (LAYER_PARASITICS_FILE), since OpenROAD cannot estimate
# the nets it changes while the others keep extracted values. ECO_MODE setup
# repairs setup on the extraction by sizing alone. ECO_MODE hold
# repairs slew and capacitance and then hold on the extraction: its delay
# cells sit beside their loads, so their new nets are short enough to go
# unestimated, and a net that it buffers for capacitance is judged again on
# the next round's extraction.
set mode $::env(ECO_MODE)
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(ECO_ROUTE_TCL)

# ==============================================================================
# Antenna diodes
# ==============================================================================

# A diode sits beside the gate that it protects. When a repair splits a net,
# a diode can stay on the driver's side up to 1 mm from every other pin, and
# the routed branch to it loads the driver (0.24 pF on a buf_1 and -0.76 ns
# in a second slice round). Such diodes are removed and their nets routed
# again, and the antenna rounds after routing insert what is still needed.
# Distances count to the other pins, and the planned diodes beside the
# slices' pins (antenna_slice_*) always stay.
proc eco_remove_stranded_diodes {nets} {
  set reach [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set changed {}
  foreach net $nets {
    set diodes {}
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        if {[string match ANTENNA_* [$inst getName]]} {
          lappend diodes $inst
        }
      } else {
        lappend others [lrange [$iterm getAvgXY] 1 2]
      }
    }
    foreach diode $diodes {
      lassign [$diode getLocation] x y
      set nearest 1e30
      foreach point $others {
        lassign $point ox oy
        set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
      }
      if {$nearest > $reach} {
        puts "eco: [$diode getName] removed from [$net getName]"
        odb::dbInst_destroy $diode
        lappend changed $net
      }
    }
  }

  # The antenna repair crashed in RepairAntennas::setDiodeLoc once diodes
  # had been removed, so the others are numbered again without gaps
  if {[llength $changed]} {
    set numbers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        lappend numbers [list $number $inst]
      }
    }
    set diodes {}
    foreach pair [lsort -integer -index 0 $numbers] {
      lappend diodes [lindex $pair 1]
    }
    set i 0
    foreach diode $diodes {
      $diode rename eco_diode_$i
      incr i
    }
    set i 0
    foreach diode $diodes {
      $diode rename ANTENNA_$i
      incr i
    }
  }
  lsort -unique $changed
}

set diode_nets [eco_remove_stranded_diodes [$block getNets]]

# ==============================================================================
# Guides of the routed database
# ==============================================================================

# The global router leaves a net with wires to the guides that the database
# holds for it, and an earlier round may have left guides that miss a pin
# (run r13: RSZ-0074 on net4823, whose load fanout4823 the first round had
# resized and moved). Such a net, or one without guides, is routed again.
set stale {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set reached 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
          && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend stale $net
      break
    }
  }
}
puts "eco: [llength $stale] nets with guides that miss a pin"
set stale [lsort -unique [concat $stale $diode_nets]]
foreach net $stale {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion

# The router reads the other nets' guides only after a pass that routed no
# net, so the nets just routed sit out a second pass as special nets.
foreach net $stale {
  $net setSpecial
}
global_route -allow_congestion
foreach net $stale {
  $net clearSpecial
}

# Run r44's second slice round routed ten clock nets again for their stale
# guides, and its setup repair then read the slice's registers clocked
# 0.4 ns early and found no violation where 45 endpoints lay under its
# margin. If that routing leaves a net without the extraction it had, the
# round reads its extraction again, which gives every net that it holds its
# extracted wires back, and stops if one is still without. The extraction is
# not read again otherwise: it would give the nets that the round has already
# changed (the memory pin buffers' inputs) their old, longer wires.
if {[llength $stale] && $mode ne "repair"} {
  if {[catch {eco_extraction_check "after routing the nets with stale guides"}]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF).$corner.spef
    }
    puts "eco: extraction read again"
    eco_extraction_check "after reading the extraction again"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
}

if {$mode eq "repair"} {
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
foreach name [concat $new_buffers $::eco_changed_cells] {
  dict unset before $name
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

# The resizer stops with RSZ-0074 on a net whose stored guide misses the
# gcell where it places a pin (release run at 0f441ee, second slice round:
# net4835, the pin's centre 0.3 um below a guide that its top edge touched).
# Such a net cannot be told from the guides alone, since the router's own
# pin positions are not the centres (3,017 nets of the routed slice fail a
# centre test), so the round then repairs on placement estimates.
set ::eco_estimate -global_routing
proc eco_repair {args} {
  if {![catch {uplevel #0 $args} message]} {
    return
  }
  if {$::eco_estimate ne "-global_routing" || ![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: $message on the global routes, the round repairs on placement estimates"
  set ::eco_estimate -placement
  estimate_parasitics -placement
  uplevel #0 $args
}

if {$mode eq "repair"} {
  eco_repair eco_repair_design
  global_route -start_incremental
  eco_legalize $before
  global_route -end_incremental

  estimate_parasitics $::eco_estimate
  eco_repair repair_timing_helper -setup

  # The estimates read hold up to 0.2 ns worse than the extraction, so hold
  # is repaired only where ECO_HOLD asks for it
  if {$::env(ECO_HOLD)} {
    eco_repair repair_timing_helper -hold
  }
  global_route -start_incremental
  eco_legalize $before
  global_route -end_incremental
  check_placement -verbose

  estimate_parasitics $::eco_estimate
  puts "eco: after repair, estimates ($::eco_estimate)"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} elseif {$mode eq "setup"} {
  # Setup on the extraction by sizing and pin swaps alone, so that every net
  # keeps its extracted wires, then hold as in the hold rounds. Run r23's
  # six slice rounds left a mux select 88 ps short at sign-off, through a
  # chain of buf_1 fanout buffers at 1.1 ns of slew that the estimates of
  # the first rounds had read as met.
  eco_extraction_check "before setup repair"
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
  eco_extraction_check "before hold repair"
  repair_timing_helper -hold
  # With ECO_LAST_FIXES, what the extraction still shows over a limit
  # after the earlier rounds is mended here: a memory input over
  # ECO_MACRO_PIN_SLEW gets its pin buffer as in a hold round, and a driver
  # within ECO_CAP_MARGIN of its capacitance limit takes the next drive
  # strength of its cell (eco_upsize_drivers). Run r59's slice left its first round with
  # A_ADDR[2] of lanes 0 and 1 at 0.72 ns against 0.5952 and two flip-flops
  # at 303 fF against 300, which repair_design had judged on wire-load
  # models (EST-0027) and the setup round did not touch.
  if {[info exists ::env(ECO_LAST_FIXES)] && $::env(ECO_LAST_FIXES)} {
    eco_extraction_check "before the last fixes"
    eco_macro_pin_buffers $block
    eco_upsize_drivers $block
  }
  # With ECO_SETUP_REPAIR_DESIGN, slew, capacitance and fan-out are repaired
  # last: the round routes the nets of its resized cells again, and in run
  # r35 that took u_builder.bd_data[34] from under its limit to 301.5 fF
  # against 300, which the margins now hold off. It comes last because once
  # repair_design has inserted a buffer the timer drops the extraction for
  # wire-load models (EST-0027): placed first, in run r36, the setup repair
  # then read no violation and the round ended at -0.981 ns.
  if {[info exists ::env(ECO_SETUP_REPAIR_DESIGN)] && $::env(ECO_SETUP_REPAIR_DESIGN)} {
    eco_extraction_check "before slew and capacitance repair"
    eco_repair_design
  }
  eco_legalize $before
  check_placement -verbose
  puts "eco: after setup repair, extracted"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
} else {
  # A repair round on placement estimates can leave a long net over its
  # limit (r19: input4608 in the slice, a buf_1 at the up_data[21] port
  # driving an inverter 1.06 mm away, 327.7 fF against 300)
  eco_extraction_check "before slew and capacitance repair"
  eco_repair_design
  eco_extraction_check "before hold repair"
  repair_timing_helper -hold
  eco_legalize $before
  check_placement -verbose
  puts "eco: after hold repair, extracted"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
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

# Every net on a changed cell or with other pins than before, both clock
# nets of a moved pin and the nets with stale guides are routed again from
# scratch
set touched [concat $touched $stale]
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
eco_remove_stranded_diodes $touched
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"

# Fresh guides for the nets without wires, which the detailed router follows
# and the next round's estimates read. The repair's estimates follow this
# pass and warn for every net that it does not route (EST-0350), so the
# warning is held off while it runs.
suppress_message EST 350
global_route -allow_congestion
unsuppress_message EST 350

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
if {$input_hold_shift != 0.0} {
  # Back to the original budgets
  set written $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_shifted_sdc $written $written.shifted $input_hold_shift
  file rename -force $written.shifted $written
}
