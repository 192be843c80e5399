# ------------------------------------------------------------------------------
# clocks.tcl    Skew and insertion delay per clock after the tree
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc

# Parasitics as far as the stage has wires
switch -glob $::env(TOP_STAGE) {
  4_* { estimate_parasitics -placement }
  5_* { estimate_parasitics -global_routing }
  6_* { read_spef $::env(RESULTS_DIR)/6_final.spef }
}
set_propagated_clock [all_clocks]

# The worst slacks also bring every arrival up to date
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Early and late arrival of a rising clock at a pin, as {corner clock} {min max}
proc rising_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      dict set found [list $corner $clock] $side [$path arrival]
    }
    $paths finish
  }
  return $found
}

source flow/trb_top/slice_clocks.tcl

# Clock buffers, inverters, delay cells and gates from a clock port down to
# the sinks, by kind
proc clock_cells {port} {
  set counts [dict create buffers 0 inverters 0 delays 0 gates 0]
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $name]} {
        set kind buffers
      } elseif {[string match sg13g2_inv_* $name]} {
        set kind inverters
      } elseif {[string match sg13g2_dlygate* $name]} {
        set kind delays
      } elseif {[string match sg13g2_slgcp_* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind gates
      } else {
        continue
      }
      dict incr counts $kind
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $counts
}

# Rising slew at a pin at one corner, in ns
proc rising_slew {pin corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  return [[lindex [$pin vertices] 0] slew_scenes_string rise $scenes max 0 4]
}

# ==============================================================================
# Arrivals per clock and corner
# ==============================================================================

# Skew is taken between the midpoints of each pin's early and late arrival,
# so the derates' spread does not count. The early-to-late line includes it.
# A slice's registers see its pin's arrival plus the insertion delay in the
# slice's views.
set slew_limit 0.150
set report [open $::env(REPORTS_DIR)/[lindex [split $::env(TOP_STAGE) _] 0]_clocks.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

say [format "%-9s %-5s %-62s %6s %8s %8s %8s" clock corner sinks count "min" "mean" "max"]
foreach clock {clk_core clk_bx clk_axi} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_name [[$pin instance] cell]]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    lappend registers $pin
  }
  foreach pin [get_pins -quiet "*.u_macro/*CLK u_slice*/$clock"] {
    if {[dict exists [rising_arrival $pin] [list slow $clock]]} {
      lappend macros $pin
    }
  }
  foreach corner {slow fast} {
    set early {}
    set late {}
    set mid {}
    set slews {}
    foreach pin $registers {
      set arrival [rising_arrival $pin]
      if {![dict exists $arrival [list $corner $clock]]} {
        continue
      }
      set times [dict get $arrival [list $corner $clock]]
      lappend early [dict get $times min]
      lappend late  [dict get $times max]
      lappend mid [expr {([dict get $times min] + [dict get $times max]) / 2 * 1e9}]
      lappend slews [rising_slew $pin $corner]
    }
    if {![llength $mid]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
    set low  [tcl::mathfunc::min {*}$mid]
    set high [tcl::mathfunc::max {*}$mid]
    say [format "%-9s %-5s %-62s %6d %8.3f %8.3f %8.3f" $clock $corner "top registers" [llength $mid] \
      $low $mean $high]
    say [format "%-9s %-5s %-62s %6s %8.3f" $clock $corner "  skew at the registers" "" [expr {$high - $low}]]
    say [format "%-9s %-5s %-62s %6s %8.3f" $clock $corner "  early to late at the registers" "" \
      [expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]) * 1e9}]]

    set all_low  $low
    set all_high $high
    foreach pin $macros {
      set arrival [rising_arrival $pin]
      if {![dict exists $arrival [list $corner $clock]]} {
        continue
      }
      set times [dict get $arrival [list $corner $clock]]
      set at [expr {([dict get $times min] + [dict get $times max]) / 2 * 1e9}]
      set name [get_full_name $pin]
      lappend slews [rising_slew $pin $corner]
      if {[string match u_slice* $name]} {
        lassign [slice_insertion $corner $clock] inside_low inside inside_high
        set name "$name + [format %.3f $inside] ([format %.3f $inside_low] to [format %.3f $inside_high])"
        set all_low  [expr {min($all_low, $at + $inside_low)}]
        set all_high [expr {max($all_high, $at + $inside_high)}]
      } else {
        set inside 0.0
      }
      say [format "%-9s %-5s %-62s %6s %8s %8.3f %8s  %+.3f from the mean" $clock $corner $name "" "" \
        [expr {$at + $inside}] "" [expr {$at + $inside - $mean}]]
    }
    say [format "%-9s %-5s %-62s %6s %8.3f %8s %8.3f" $clock $corner "all registers, slices' included" "" \
      $all_low "" $all_high]
    say [format "%-9s %-5s %-62s %6s %8.3f" $clock $corner "  skew over all registers" "" \
      [expr {$all_high - $all_low}]]

    set over 0
    foreach slew $slews {
      if {$slew > $slew_limit} {
        incr over
      }
    }
    say [format "%-9s %-5s %-62s %6d %8s %8s %8.3f  %d over %.3f" $clock $corner "  clock-pin slew" \
      [llength $slews] "" "" [tcl::mathfunc::max {*}$slews] $over $slew_limit]
  }
  set cells [clock_cells $clock]
  say [format "%-9s %-5s %-62s %6d" $clock "" \
    "  clock cells ([join [lmap {kind count} $cells {string cat $count " " $kind}] {, }])" \
    [tcl::mathop::+ {*}[dict values $cells]]]
}
close $report

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 3
}
