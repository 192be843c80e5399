# ------------------------------------------------------------------------------
# clocks.tcl    Trunk delay, insertion and spread per clock
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
source flow/trb_top/parasitics.tcl
set parasitics [top_stage_parasitics $::env(TOP_STAGE) 0]
set_propagated_clock [all_clocks]

# The worst slacks also bring every arrival up to date
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/trb_top/slice_clocks.tcl
source flow/trb_top/clock_trim.tcl

# ==============================================================================
# Targets
# ==============================================================================

set spread_limit    0.35
set insertion_limit 3.60
set trunk_limit     2.00
set family_limit    0.10
set macro_limit     0.10
set slew_limit      0.150

# ==============================================================================
# Arrivals
# ==============================================================================

# Midpoint of the early and late rising arrival of a clock at a pin, in ns,
# or nothing where the clock does not reach the pin at that corner. The
# midpoint keeps the derates' spread out of every figure.
proc rising_arrival {pin clock corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name]
          && $at eq $corner && $name eq $clock} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e9}]
}

# Rising slew at a pin at one corner, in ns
proc rising_slew {pin corner} {
  set keys(-scenes) $corner
  set scenes [sta::parse_scenes_or_all keys]
  return [[lindex [$pin vertices] 0] slew_scenes_string rise $scenes max 0 4]
}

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

# The top's own flip-flops of a clock: registers that are neither a block
# nor a clock gate
proc top_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_name [[$pin instance] cell]]]
    if {$master ne "NULL" && ([$master isBlock] || [string match sg13g2_slgcp_* [$master getName]])} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set report [open $::env(REPORTS_DIR)/[lindex [split $::env(TOP_STAGE) _] 0]_clocks.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

set results {}
proc judge {figure corner value target met} {
  lappend ::results [list $figure $corner $value $target [expr {$met ? "met" : "missed"}]]
}

set slice_report [slice_clock_report]
say "Stage $::env(TOP_STAGE), $parasitics"
say "Slice insertion from [expr {$slice_report ne "" ? $slice_report : "the slice's Liberty clock-tree paths"}]"
say "Arrivals in ns from the clock port, midpoint of early and late, rising edge"
say ""

# ==============================================================================
# Trunk
# ==============================================================================

say "Trunk: port to each slice's clock pin"
say [format "%-9s %-5s %9s %9s %9s %9s %9s" clock corner "slice 0" "slice 1" "slice 2" "slice 3" farthest]
foreach clock {clk_core clk_bx} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach slice {0 1 2 3} {
      lappend arrivals [rising_arrival [get_pins u_slice$slice/$clock] $clock $corner]
    }
    set farthest [tcl::mathfunc::max {*}$arrivals]
    dict set trunk $clock $corner $farthest
    say [format "%-9s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner {*}$arrivals $farthest]
  }
}
judge "clk_core trunk, port to farthest slice pin" slow [dict get $trunk clk_core slow] \
  "<= $trunk_limit" [expr {[dict get $trunk clk_core slow] <= $trunk_limit}]
say ""

# ==============================================================================
# Flip-flops
# ==============================================================================

# A slice's flip-flops arrive at its pin's arrival plus the insertion in the
# slice's views, whose spread is that of the latest arrivals
say "Flip-flops: the top's own, the slices' (pin plus the views' insertion) and all together"
say [format "%-9s %-5s %6s %7s %7s %7s   %7s %7s %7s   %7s %7s %7s" \
  clock corner "top" min mean max "slices" mean max "all" max spread]
foreach clock {clk_core clk_bx clk_axi} {
  set flops [top_flops $clock]
  foreach corner {slow fast} {
    set mid {}
    set slews {}
    foreach pin $flops {
      set at [rising_arrival $pin $clock $corner]
      if {$at ne ""} {
        lappend mid $at
        lappend slews [rising_slew $pin $corner]
      }
    }
    if {![llength $mid]} {
      utl::error FLW 974 "$clock reaches none of the top's flip-flops at the $corner corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
    set low  [tcl::mathfunc::min {*}$mid]
    set high [tcl::mathfunc::max {*}$mid]
    dict set top_mean $clock $corner $mean

    set slice_low ""
    set slice_high ""
    set slice_sum 0.0
    set pins [get_pins -quiet u_slice*/$clock]
    foreach pin $pins {
      set at [rising_arrival $pin $clock $corner]
      lassign [slice_insertion $corner $clock] inside_low inside inside_high
      set slice_low  [expr {$slice_low eq "" ? $at + $inside_low : min($slice_low, $at + $inside_low)}]
      set slice_high [expr {$slice_high eq "" ? $at + $inside_high : max($slice_high, $at + $inside_high)}]
      set slice_sum  [expr {$slice_sum + $at + $inside}]
    }
    if {[llength $pins]} {
      set all_low  [expr {min($low, $slice_low)}]
      set all_high [expr {max($high, $slice_high)}]
      set slices [format "%7.3f %7.3f %7.3f" $slice_low [expr {$slice_sum / [llength $pins]}] $slice_high]
    } else {
      set all_low  $low
      set all_high $high
      set slices [format "%7s %7s %7s" - - -]
    }
    set spread [expr {$all_high - $all_low}]
    say [format "%-9s %-5s %6d %7.3f %7.3f %7.3f   %s   %7.3f %7.3f %7.3f" \
      $clock $corner [llength $mid] $low $mean $high $slices $all_low $all_high $spread]
    judge "$clock spread, every flip-flop" $corner $spread "<= $spread_limit" [expr {$spread <= $spread_limit}]

    set over 0
    foreach slew $slews {
      if {$slew > $slew_limit} {
        incr over
      }
    }
    dict set slew_summary $clock $corner [list [tcl::mathfunc::max {*}$slews] $over]
  }
}
judge "clk_core mean insertion, top flip-flops" slow [dict get $top_mean clk_core slow] \
  "<= $insertion_limit" [expr {[dict get $top_mean clk_core slow] <= $insertion_limit}]
say ""

# clk_axi and clk_core are timed as one family
say "clk_axi against clk_core, mean at the top's flip-flops"
foreach corner {slow fast} {
  set offset [expr {[dict get $top_mean clk_axi $corner] - [dict get $top_mean clk_core $corner]}]
  say [format "%-5s %+7.3f" $corner $offset]
  judge "clk_axi - clk_core mean" $corner $offset "within $family_limit" [expr {abs($offset) <= $family_limit}]
}
say ""

# ==============================================================================
# SRAM clock pins
# ==============================================================================

say "SRAM clock pins: offset from their clock's mean at the top's flip-flops"
say [format "%-66s %-9s %-5s %8s %8s %8s %9s" pin clock corner arrival offset designed deviation]
foreach clock {clk_core clk_bx} {
  foreach corner {slow fast} {
    set worst 0.0
    foreach pin [get_pins -quiet *.u_macro/*CLK] {
      set at [rising_arrival $pin $clock $corner]
      if {$at eq ""} {
        continue
      }
      set name     [get_full_name $pin]
      set offset   [expr {$at - [dict get $top_mean $clock $corner]}]
      set designed [sram_designed $name $corner]
      set deviation [expr {$offset - $designed}]
      if {abs($deviation) > abs($worst)} {
        set worst $deviation
      }
      say [format "%-66s %-9s %-5s %8.3f %+8.3f %+8.3f %+9.3f" \
        [regsub {^u_event_side\.} $name {}] $clock $corner $at $offset $designed $deviation]
    }
    judge "$clock SRAM pins, worst from designed" $corner $worst "within $macro_limit" \
      [expr {abs($worst) <= $macro_limit}]
  }
}
say ""

# ==============================================================================
# Slew and cells
# ==============================================================================

say "Clock-pin slew at the top's flip-flops, and clock cells"
foreach clock {clk_core clk_bx clk_axi} {
  foreach corner {slow fast} {
    lassign [dict get $slew_summary $clock $corner] worst over
    say [format "%-9s %-5s worst %.3f ns, %d over %.3f" $clock $corner $worst $over $slew_limit]
  }
  set cells [clock_cells $clock]
  say [format "%-9s       %d cells (%s)" $clock [tcl::mathop::+ {*}[dict values $cells]] \
    [join [lmap {kind count} $cells {string cat $count " " $kind}] {, }]]
}
say ""

# ==============================================================================
# Against the targets
# ==============================================================================

say "Targets"
foreach result $results {
  lassign $result figure corner value target verdict
  say [format "%-44s %-5s %+8.3f  %-12s %s" $figure $corner $value $target $verdict]
}
close $report
