# ------------------------------------------------------------------------------
# flat_timing.tcl    Top and slices timed flat, one mode and corner
# ------------------------------------------------------------------------------

# Run from the project's root in sta, one session for each mode and corner
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

# The macros' fast corner is -55 C. The cells' Liberty is the flow's
# platform copy, which built both levels and wrote the slice's views; the
# kit's own is a later revision with other pin capacitances and delays.
switch $corner {
  slow    { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro.lib

# Each slice instance links to the slice's netlist, not to its timing view
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design trb_top

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Placed levels have no tree yet, so their clocks stay ideal
switch $parasitics {
  estimated { set clocks ideal }
  extracted { set clocks propagated; set clock_tree_built 1 }
  default   { error "parasitics must be estimated or extracted, not $parasitics" }
}
read_sdc constraints/trb_top.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

puts "mode $mode, corner $corner, $parasitics parasitics, $clocks clocks"
puts "  top    $::env(FLAT_TOP_NETLIST)  $::env(FLAT_TOP_SPEF)"
puts "  slice  $::env(FLAT_SLICE_NETLIST)  $::env(FLAT_SLICE_SPEF) (-path [join $slices ,])"

# Unconnected outputs count as unannotated. A net that the SPEF names with a
# pin the netlist lacks is dropped whole and shows as partially annotated.
# ORFS's 6_final.v leaves out the antenna diodes, and with it the clock nets
# into the slices lost their wires.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FLAT $mode $corner FAIL  parasitic annotation not reported"
  exit 1
}
if {$partial > 0} {
  puts "FLAT $mode $corner FAIL  $partial drivers partially annotated, the netlist does not match the SPEF"
  exit 1
}

# ==============================================================================
# Slack per clock
# ==============================================================================

# Worst slack, and total and count of negative slacks, at the endpoints that
# the paths select
proc slack_summary {side args} {
  set worst [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -slack_max 1e30]
  if {$worst eq ""} {
    return [list "" 0.0 0]
  }
  # One path per group comes back. A search frees the paths of the one before.
  set slacks {}
  foreach path $worst {
    lappend slacks [get_property $path slack]
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set total 0.0
  set failing [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

set negative 0
proc summary_line {name side args} {
  global mode corner negative
  lassign [slack_summary $side {*}$args] worst total failing
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    puts [format "FLAT %-6s %-5s %-5s %-16s %9s" $mode $corner $check $name "no path"]
    return
  }
  puts [format "FLAT %-6s %-5s %-5s %-16s WNS %7.3f TNS %9.3f failing %5d" \
    $mode $corner $check $name $worst $total $failing]
  if {$worst < 0} {
    incr negative
  }
}

foreach side {max min} {
  foreach clock [all_clocks] {
    summary_line [get_name $clock] $side -to $clock
  }
}

# ==============================================================================
# Paths across the slice boundary
# ==============================================================================

# Accept broadcast, chain hops down and up, crossing data
foreach side {max min} {
  foreach group {acc dn up bx} {
    summary_line "slice ${group}_*" $side -through [get_pins u_slice*/${group}_*]
  }
}

foreach group {acc dn up bx} {
  report_checks -path_delay max -through [get_pins u_slice*/${group}_*] -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -through [get_pins u_slice*/${group}_*] -digits 3
}
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -to $clock -digits 3
}

if {$negative > 0} {
  puts "FLAT $mode $corner FAIL  negative slack in $negative of the summaries above"
  exit 1
}
puts "FLAT $mode $corner PASS"
