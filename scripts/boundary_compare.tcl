# ------------------------------------------------------------------------------
# boundary_compare.tcl    Slice boundary slack, timing model against flat
# ------------------------------------------------------------------------------

# Run from the project's root in sta, one session for each view, mode and
# corner, the flat view first: it writes its slacks to COMPARE_FLAT for the
# hierarchical view to compare. A session links one design only, since once
# a Verilog module and a Liberty cell share the slice's name, a later link
# keeps whichever was read first.
set view     $::env(COMPARE_VIEW)
set mode     $::env(COMPARE_MODE)
set corner   $::env(COMPARE_CORNER)
set limit    [expr {[info exists ::env(COMPARE_LIMIT)] ? $::env(COMPARE_LIMIT) : 0.050}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  global mode corner
  puts "COMPARE $mode $corner FAIL  $message"
  exit 1
}

# ==============================================================================
# Inputs
# ==============================================================================

switch $view {
  flat    { set needed {COMPARE_TOP_NETLIST COMPARE_TOP_SPEF COMPARE_SLICE_NETLIST COMPARE_SLICE_SPEF} }
  hier    { set needed {COMPARE_TOP_NETLIST COMPARE_TOP_SPEF COMPARE_SLICE_LIB COMPARE_FLAT} }
  default { fail "COMPARE_VIEW must be flat or hier, not $view" }
}
set files {}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
  dict set files $name $::env($name)
}
set sdc constraints/trb_top.$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc is missing"
}

# The macros' fast corner is -55 C
switch $corner {
  slow    { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}
# The cells' Liberty of the flow's platform, which built both levels and
# wrote the slice's views. The kit's own copy is a later revision with other
# pin capacitances and delays.
set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro.lib]

puts "$view view, mode $mode, corner $corner, limit [format %.3f $limit] ns"
dict for {name file} $files {
  puts [format "  %-22s %s" $name $file]
}

# ==============================================================================
# Views
# ==============================================================================

proc load_view {view} {
  global files sdc slices
  if {$view eq "flat"} {
    read_verilog [dict get $files COMPARE_TOP_NETLIST]
    read_verilog [dict get $files COMPARE_SLICE_NETLIST]
  } else {
    read_liberty [dict get $files COMPARE_SLICE_LIB]
    read_verilog [dict get $files COMPARE_TOP_NETLIST]
  }
  link_design trb_top
  set leaf [expr {[llength [get_cells -quiet u_slice0/*]] == 0}]
  if {$leaf != ($view eq "hier")} {
    fail "the $view view did not link the slices as intended"
  }

  read_spef [dict get $files COMPARE_TOP_SPEF]
  if {$view eq "flat"} {
    foreach slice $slices {
      read_spef -path $slice [dict get $files COMPARE_SLICE_SPEF]
    }
  }

  # Unconnected outputs count as unannotated. A net that the SPEF names with
  # a pin the netlist lacks, such as a diode left out of the netlist, is
  # dropped whole and shows as partially annotated.
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot read the parasitic annotation of the $view view"
  }
  if {$partial > 0} {
    fail "$partial drivers partially annotated in the $view view"
  }

  # Port delays refer to the clock edge, not to the mean arrival of the
  # registers in view, which counts the slices' flip-flops only in the flat
  # view and would move every path from or to a port between the views.
  # Port paths are then compared, not signed off.
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
}

# Port groups by name prefix. The clock pins carry no data, and their
# arrivals enter every group. The timing view lists the supply pins too,
# which the top leaves unconnected.
proc port_groups {} {
  set groups {}
  foreach pin [get_pins u_slice0/*] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    set name [get_property $pin name]
    if {![regexp {^([a-z]+)_} $name -> prefix]} {
      set prefix $name
    }
    if {$prefix ne "clk" && $prefix ni $groups} {
      lappend groups $prefix
    }
  }
  return [lsort $groups]
}

# Worst slack of the paths through a group's pins, with its start and end
# points
proc group_worst {prefix side} {
  set pins [get_pins u_slice*/${prefix}_*]
  set worst {}
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -slack_max 1e30] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  return $worst
}

# Groups held constant, by tie cells or case analysis, carry no path
proc group_constant {prefix} {
  foreach pin [get_pins u_slice*/${prefix}_*] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return 1
}

proc measure {view} {
  global results groups constant
  load_view $view
  set groups [port_groups]
  foreach prefix $groups {
    if {$view eq "hier"} {
      dict set constant $prefix [group_constant $prefix]
    }
    foreach side {max min} {
      if {[catch {group_worst $prefix $side} worst]} {
        error "group $prefix, $side paths: $worst"
      }
      dict set results $view $prefix $side $worst
    }
  }
  foreach prefix $groups {
    foreach side {max min} {
      lassign [dict get $results $view $prefix $side] slack start end
      if {$slack eq ""} {
        continue
      }
      puts "\n$view view, [expr {$side eq "max" ? "setup" : "hold"}], group $prefix"
      report_checks -path_delay $side -from $start -through [get_pins u_slice*/${prefix}_*] -to $end \
        -format full_clock_expanded -fields {slew cap} -digits 3
    }
  }
}

# ==============================================================================
# Slacks of this view
# ==============================================================================

set results  {}
set constant {}
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  measure $view
} message]} {
  fail "timing of the $view view did not run: $message"
}

# The flat view's slacks, with the mode and corner they were taken at
if {$view eq "flat"} {
  set out [open $::env(COMPARE_FLAT) w]
  puts $out [list $mode $corner $groups]
  dict for {prefix sides} [dict get $results flat] {
    dict for {side worst} $sides {
      puts $out [list $prefix $side {*}$worst]
    }
  }
  close $out
  puts "COMPARE $mode $corner flat slacks written to $::env(COMPARE_FLAT)"
  exit 0
}

set in [open [dict get $files COMPARE_FLAT]]
set lines [split [string trim [read $in]] \n]
close $in
lassign [lindex $lines 0] flat_mode flat_corner flat_groups
if {$flat_mode ne $mode || $flat_corner ne $corner} {
  fail "the flat slacks are of mode $flat_mode, corner $flat_corner"
}
if {$flat_groups ne $groups} {
  fail "port groups differ between the views: flat $flat_groups, hierarchical $groups"
}
foreach line [lrange $lines 1 end] {
  set worst [lassign $line prefix side]
  dict set results flat $prefix $side $worst
}

# ==============================================================================
# Comparison
# ==============================================================================

set failed 0
puts ""
foreach prefix $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![dict exists $results flat $prefix $side]} {
      fail "the flat slacks lack group $prefix, $check"
    }
    set hier [lindex [dict get $results hier $prefix $side] 0]
    set flat [lindex [dict get $results flat $prefix $side] 0]
    if {$hier eq "" && $flat eq "" && [dict get $constant $prefix]} {
      puts [format "COMPARE %-5s %-4s %-5s %-5s %s" $mode $corner $check $prefix "constant, no path"]
      continue
    }
    if {$hier eq "" || $flat eq ""} {
      set missing [expr {$hier eq "" ? "hierarchical" : "flat"}]
      puts [format "COMPARE %-5s %-4s %-5s %-5s no path in the %s view  FAIL" $mode $corner $check $prefix $missing]
      incr failed
      continue
    }
    set difference [expr {$hier - $flat}]
    set verdict [expr {abs($difference) > $limit ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "COMPARE %-5s %-4s %-5s %-5s hier %7.3f  flat %7.3f  difference %7.3f  %s" \
      $mode $corner $check $prefix $hier $flat $difference $verdict]
  }
}

if {$failed > 0} {
  fail "$failed group checks differ by more than [format %.3f $limit] ns or cannot be timed"
}
puts "COMPARE $mode $corner PASS"
