# ------------------------------------------------------------------------------
# handoff_compare.tcl    Top timing model against flat timing at the ports
# ------------------------------------------------------------------------------

# Run from the project's root in sta, one session for each view, mode and
# corner, the flat view first. It writes the slack of every port and the
# port constraints that it read, and the model view times a netlist that
# holds the top's timing model alone under those same constraints.
set view     $::env(MODEL_VIEW)
set mode     $::env(MODEL_MODE)
set corner   $::env(MODEL_CORNER)
set work     $::env(MODEL_WORK)
set limit    [expr {[info exists ::env(MODEL_LIMIT)] ? $::env(MODEL_LIMIT) : 0.050}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}
set flat     $work/flat.$mode.$corner.txt
set ports    $work/ports.$mode.$corner.sdc

proc fail {message} {
  global mode corner
  if {[string length $message] > 400} {
    set message "[string range $message 0 400] ..."
  }
  puts "MODEL $mode $corner FAIL  $message"
  exit 1
}

# ==============================================================================
# Inputs
# ==============================================================================

switch $view {
  flat    { set needed {MODEL_TOP_NETLIST MODEL_TOP_SPEF MODEL_SLICE_NETLIST MODEL_SLICE_SPEF} }
  model   { set needed {MODEL_TOP_NETLIST MODEL_LIB} }
  default { fail "MODEL_VIEW must be flat or model, not $view" }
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
if {$view eq "model"} {
  foreach file [list $flat $ports] {
    if {![file readable $file]} {
      fail "$file of the flat view is missing"
    }
  }
}
set sdc constraints/trb_top.$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc is missing"
}

# The macros' fast corner is -55 C. The cells' Liberty is the flow's
# platform copy, which built both levels.
switch $corner {
  slow    { set cells slow_1p08V_125C; set macro slow_1p08V_125C }
  fast    { set cells fast_1p32V_m40C; set macro fast_1p32V_m55C }
  default { fail "unknown corner $corner" }
}

puts "$view view, mode $mode, corner $corner, limit [format %.3f $limit] ns"
dict for {name file} $files {
  puts [format "  %-18s %s" $name $file]
}

# ==============================================================================
# Views
# ==============================================================================

# Port declarations of the top's netlist, for the model's wrapper
proc port_declarations {netlist} {
  set in [open $netlist]
  set declarations {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s+trb_top\y} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
                            $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|sg13g2_|endmodule)} $line]} {
      break
    }
  }
  close $in
  return $declarations
}

proc write_wrapper {file declarations} {
  set out [open $file w]
  puts $out "module trb_top_model ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $out "  $direction $range $name;"
  }
  set connections [lmap port $declarations { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
  puts $out "  trb_top u_top ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
}

proc load_view {} {
  global view files slices sdc ports work mode corner
  if {$view eq "flat"} {
    read_verilog [dict get $files MODEL_TOP_NETLIST]
    read_verilog [dict get $files MODEL_SLICE_NETLIST]
    link_design trb_top
    if {[llength [get_cells -quiet u_slice0/*]] == 0} {
      fail "the flat view did not link the slices' netlist"
    }
    read_spef [dict get $files MODEL_TOP_SPEF]
    foreach slice $slices {
      read_spef -path $slice [dict get $files MODEL_SLICE_SPEF]
    }

    # A net that the SPEF names with a pin the netlist lacks, such as a
    # diode left out of the netlist, is dropped whole
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      fail "cannot read the parasitic annotation of the flat view"
    }
    if {$partial > 0} {
      fail "$partial drivers partially annotated in the flat view, the netlist does not match the SPEF"
    }

    # Port delays refer to the clock edge in both views, since the model
    # has no registers for a mean arrival to be taken at
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_port_constraints $ports
  } else {
    read_liberty [dict get $files MODEL_LIB]
    set declarations [port_declarations [dict get $files MODEL_TOP_NETLIST]]
    if {[llength $declarations] == 0} {
      fail "no port declarations in [dict get $files MODEL_TOP_NETLIST]"
    }
    write_wrapper $work/wrapper.$mode.$corner.v $declarations
    read_verilog $work/wrapper.$mode.$corner.v
    link_design trb_top_model
    if {[get_property [get_cells u_top] ref_name] ne "trb_top" || [get_cells -quiet u_top/*] ne ""} {
      fail "the model view did not link the timing model"
    }
    read_sdc $ports
    set_propagated_clock [all_clocks]
  }
  sta::set_recovery_removal_checks_enabled 1
}

# Constraints that name ports and clocks only, as the flat view read them.
# Exceptions to pins inside the top are left out, which are those of the
# reset ports and the crossings.
proc write_port_constraints {file} {
  write_sdc -no_timestamp $file.all
  set in [open $file.all]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set out [open $file w]
  set kept 0
  foreach command [split $text \n] {
    if {[string trim $command] eq "" || [string match "#*" [string trim $command]]} {
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets|current_design} $command]} {
      continue
    }
    puts $out $command
    incr kept
  }
  close $out
  file delete $file.all
  puts "port constraints: $kept commands written to $file"
}

# ==============================================================================
# Port slacks
# ==============================================================================

# Worst setup and hold slack through each data port. A port held constant,
# one that nothing inside reads and a check that is false read as empty.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set loose [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0}]
    set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}}]
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      if {$loose || $constant || ![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack ""
      }
      dict set slacks $port $side $slack
    }
  }
  return $slacks
}

if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  if {$view eq "flat"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro.lib
  }
  load_view
  set slacks [port_slacks]
} message]} {
  fail "timing of the $view view did not run: $message"
}

if {$view eq "flat"} {
  set out [open $flat w]
  puts $out [list $mode $corner]
  dict for {port sides} $slacks {
    puts $out [list $port [dict get $sides max] [dict get $sides min]]
  }
  close $out
  puts "MODEL $mode $corner flat slacks of [dict size $slacks] ports written to $flat"
  exit 0
}

# ==============================================================================
# Comparison
# ==============================================================================

set in [open $flat]
set lines [split [string trim [read $in]] \n]
close $in
if {[lindex $lines 0] ne [list $mode $corner]} {
  fail "the flat slacks are of [lindex $lines 0], not $mode $corner"
}
set reference {}
foreach line [lrange $lines 1 end] {
  lassign $line port max min
  dict set reference $port max $max
  dict set reference $port min $min
}
if {[lsort [dict keys $reference]] ne [lsort [dict keys $slacks]]} {
  fail "the ports differ between the views"
}

# Ports by group, the name up to its first underscore, and direction. The
# reset ports reach the synchronizers' first stages under a maximum delay
# that the model cannot hold, so they are listed and not judged. As for the
# slice's views, a group is judged by its worst slack. The largest
# difference at a single port is given with it.
set groups {}
dict for {port sides} $slacks {
  regexp {^([a-z]+)} $port -> prefix
  set direction [get_property [get_ports $port] direction]
  dict lappend groups "$prefix $direction" $port
}

proc number {value} {
  if {$value eq ""} {
    return "      -"
  }
  return [format %7.3f $value]
}

proc worst {values} {
  set values [lsearch -all -inline -not $values {}]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

set failed 0
set ports_over 0
puts ""
foreach group [lsort [dict keys $groups]] {
  lassign $group prefix direction
  set members [dict get $groups $group]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set label [format "MODEL %-5s %-4s %-5s %-5s %-6s %3d ports" $mode $corner $check $prefix $direction [llength $members]]
    set model_worst [worst [lmap port $members { dict get $slacks $port $side }]]
    set flat_worst  [worst [lmap port $members { dict get $reference $port $side }]]
    set one_sided {}
    set largest   0.0
    set largest_at ""
    foreach port $members {
      set model [dict get $slacks $port $side]
      set flat_slack [dict get $reference $port $side]
      if {($model eq "") != ($flat_slack eq "")} {
        lappend one_sided $port
      } elseif {$model ne "" && abs($model - $flat_slack) > abs($largest)} {
        set largest [expr {$model - $flat_slack}]
        set largest_at $port
      }
      if {$model ne "" && $flat_slack ne "" && abs($model - $flat_slack) > $limit && $prefix ne "rst"} {
        incr ports_over
      }
    }
    if {$model_worst eq "" && $flat_worst eq ""} {
      puts "$label  no path in either view"
      continue
    }
    set figures "model [number $model_worst]  flat [number $flat_worst]"
    if {$prefix eq "rst"} {
      set verdict "not judged"
    } elseif {[llength $one_sided]} {
      set verdict "FAIL  a path in one view only, at [lindex $one_sided 0]"
    } elseif {abs($model_worst - $flat_worst) > $limit} {
      set verdict "FAIL"
    } else {
      set verdict "ok"
    }
    if {[string match FAIL* $verdict]} {
      incr failed
    }
    if {$model_worst ne "" && $flat_worst ne ""} {
      append figures [format "  difference %7.3f  port at most %7.3f (%s)" \
        [expr {$model_worst - $flat_worst}] $largest $largest_at]
    }
    puts "$label  $figures  $verdict"
  }
}
puts "MODEL $mode $corner $ports_over port checks differ by more than [format %.3f $limit] ns at a single port"

if {$failed > 0} {
  fail "$failed port groups differ by more than [format %.3f $limit] ns or have a path in one view only"
}
puts "MODEL $mode $corner PASS"
